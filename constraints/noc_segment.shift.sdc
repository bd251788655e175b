# noc_segment top, scan shift mode

source constraints/noc_common.sdc

set scan [noc_scan_ports $router_scan $router_scan $router_scan $router_scan $mem_scan $top_scan]

noc_scan_mode 1

# Shift clocks
noc_clock noc_clk 10000
noc_clock fab_clk 10000
noc_clock mc_clk 10000

noc_design_rules
noc_port_electrical

# Every port at 40% of the shift period
noc_budget noc_clk {west_* east_* scan_en} 4000 0 4000 0
noc_budget noc_clk [dict get $scan noc_clk] 4000 0 4000 0
noc_budget fab_clk {fab0_* fab1_* fab2_* fab3_*} 4000 0 4000 0
noc_budget fab_clk [dict get $scan fab_clk] 4000 0 4000 0
noc_budget mc_clk {mc_*} 4000 0 4000 0
noc_budget mc_clk [dict get $scan mc_clk] 4000 0 4000 0

# Straps
noc_bounded_input {seg_id*} noc_clk

# Resets
noc_bounded_input noc_rst_n noc_clk
noc_bounded_input fab_rst_n fab_clk
noc_bounded_input mc_rst_n mc_clk
