# noc_segment top, functional mode

source constraints/noc_common.sdc

# Scan ports run through the four routers, noc_mem and the top's own chains in that order
set scan [noc_scan_ports $router_scan $router_scan $router_scan $router_scan $mem_scan $top_scan]

noc_scan_mode 0

# noc_clk
noc_clock noc_clk 1000

# fab_clk
noc_clock fab_clk 2000

# mc_clk
noc_clock mc_clk 1250

noc_design_rules
noc_port_electrical

# West and east links
noc_budget noc_clk {west_* east_* scan_en} 500 0 500 0
noc_budget noc_clk [dict get $scan noc_clk] 500 0 500 0

# Fabric ports
noc_budget fab_clk {fab0_* fab1_* fab2_* fab3_*} 900 0 900 0
noc_budget fab_clk [dict get $scan fab_clk] 900 0 900 0

# Controller port
# The top's own mc_clk slice registers the command and read data pins, so these
# budgets count from its registers in the flow, in sign-off and in flat timing
# alike. Without it the top had no mc_clk register, and its views counted from the
# bare clock where flat timing counted from the memory partition's registers.
noc_budget mc_clk {mc_*} 500 0 500 0
noc_budget mc_clk [dict get $scan mc_clk] 500 0 500 0

# Straps
noc_bounded_input {seg_id*} noc_clk

# Resets
noc_bounded_input noc_rst_n noc_clk
noc_bounded_input fab_rst_n fab_clk
noc_bounded_input mc_rst_n mc_clk
