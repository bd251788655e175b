# Router partition, placed four times in the NoC segment
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000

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
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[limits]
ir_drop_pct = 1.5              # half of the 3% shared with the top

[routing]
top_layer = "M6"
top_supply_layer = "M6"


# Outline fixed at RTL freeze: die 157.464 x 128.000 um
[[goal]]
figure = "die_area_um2"
min = 20150
max = 20160
