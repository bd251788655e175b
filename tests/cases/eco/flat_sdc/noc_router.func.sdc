# ECO constraints of the router that lost the line sourcing the base's, so its crossings are gone
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
