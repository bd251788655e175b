# Functional constraints with a hold exception written for instance names that the top does not use

source constraints/noc_segment.func.sdc

set_false_path -hold -to [get_pins rtr0/u_noc_reset_sync.u_sync.stage1*/D]
