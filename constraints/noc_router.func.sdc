# noc_router, functional mode

source constraints/noc_common.sdc

set scan [noc_scan_ports $router_scan]

noc_scan_mode 0

# noc_clk
noc_clock noc_clk 1000

# fab_clk
noc_clock fab_clk 2000

noc_clock_groups noc_clk fab_clk
noc_design_rules
noc_port_electrical

# Link and memory ports, configuration
noc_budget noc_clk {outer_* inner_* mem_* cfg_* scan_en} 600 -50 600 0
noc_budget noc_clk [dict get $scan noc_clk] 600 -50 600 0

# Fabric AXI port
noc_budget fab_clk {fab_*} 1100 -50 1100 0
noc_budget fab_clk [dict get $scan fab_clk] 1100 -50 1100 0

# Straps
noc_bounded_input {seg_id* router_id*} noc_clk

# Resets
noc_bounded_input noc_rst_n noc_clk
noc_bounded_input fab_rst_n fab_clk

# Clock crossings
noc_crossing noc_clk fab_clk
