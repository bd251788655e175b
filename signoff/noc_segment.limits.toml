# NoC segment top: four routers, the memory partition and the top's own logic
kind = "block"
kit = "asap7"
cells = 26000                  # ceiling: twice the top's own planned 13,000

[timing]
max_slew_ns = 0.12             # signals; clocks are held to 0.07 ns in the SDC

[[timing.clock]]
name = "noc_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "mc_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# Fabric ports first: the first entry that matches binds
[[timing.port]]
name = ["fab0_*", "fab1_*", "fab2_*", "fab3_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]          # NoC links and the memory port
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.5              # half of the 3% shared with the partitions

[routing]
top_layer = "M7"
top_supply_layer = "M7"


# Router throughput: four flits per cycle, within 1% over a steady window
[[goal]]
figure = "bench_router_flits_per_cycle"
min = 3.96

# Idle hop from input pin to output pin
[[goal]]
figure = "bench_idle_hop_cycles"
max = 6

# Outline fixed at RTL freeze: die 821.838 x 151.800 um
[[goal]]
figure = "die_area_um2"
min = 124750
max = 124760
