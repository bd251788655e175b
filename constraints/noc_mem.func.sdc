# noc_mem, functional mode

source constraints/noc_common.sdc

set scan [noc_scan_ports $mem_scan]

noc_scan_mode 0

# noc_clk
noc_clock noc_clk 1000

# mc_clk
noc_clock mc_clk 1250

noc_clock_groups noc_clk mc_clk
noc_design_rules
noc_port_electrical

# Router ports, configuration
noc_budget noc_clk {rtr0_* rtr1_* rtr2_* rtr3_* cfg_* scan_en} 600 -50 600 0
noc_budget noc_clk [dict get $scan noc_clk] 600 -50 600 0

# Controller port
# The top's 500 ps at the pin, plus the south channel's buffers and the skew between the levels
noc_budget mc_clk {mc_*} 570 -50 570 0
noc_budget mc_clk [dict get $scan mc_clk] 570 -50 570 0

# Straps
noc_bounded_input {seg_id*} noc_clk

# Resets
noc_bounded_input noc_rst_n noc_clk
noc_bounded_input mc_rst_n mc_clk

# Clock crossings
noc_crossing noc_clk mc_clk
