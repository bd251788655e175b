# noc_segment, scan shift mode, automotive revision

source constraints/noc_segment.shift.sdc

# Automotive margins
# Hold uncertainty is doubled on every clock, and signals must switch within 90 ps.
# Clock pins keep the 70 ps that the base sets on clock paths.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
