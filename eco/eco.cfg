
# Automotive revision (ECO)
# Hold is repaired to 5 ps over the revision's 10 ps uncertainty, because the
# shift mode's port budgets count from a mean clock arrival up to 2 ps earlier
# than the functional mode's, which the ECO times. Slew is repaired with 5% in
# hand against the 90 ps limit, since sign-off extracts the wires afresh.
eco_hold_margin = 5
# The top's fabric slices' input paths end the base within a few ps of one
# another, so each picosecond of margin pads many of them: in run 017 a 5 ps
# margin padded 1,725 and took the hold-cell area to 11.03%, against a limit of
# 10%. The 3 ps margin still covers the shift mode's earlier mean arrival (2 ps).
eco_top_hold_margin = 3
eco_slew_margin = 5
# The top's long channel nets take a wider margin: in run 011, when the ECO still
# timed on the layout tool's extraction, one pin inside the 5% margin was at
# 90.66 ps at sign-off
eco_top_slew_margin = 10
# The two smaller delay cells only: HB3 and HB4 add over 100 ps at the slow
# corner, which the ports' hold paths with a 600 ps budget can't spare
hold_cells = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
# A clock whose worst setup slack falls within this of its base figure gets cells
# swapped on its late paths. The port budgets count from a reference register
# whose clock the wires that the ECO adds beside the tree can make later (1 ps in
# run 016), and the margin covers such a shift.
eco_setup_margin = 2
# Endpoints within this of their clock's worst setup slack in the base are each
# brought to the margin above their base slack. Sign-off's worst path may be any
# of them: in run 016, on the layout tool's extraction, its worst router path lay
# 4.4 ps above this session's worst.
eco_setup_window = 8
# Modes whose endpoints may take super-low threshold twins where the low ones
# leave them short. The top's worst paths are port paths through buffers that
# are low-threshold already. In the shift mode its port budgets count from a
# reference register whose clock the new wires beside the tree make later, and
# in the functional mode the automotive router's view asks more setup time at
# its scan inputs than the base's.
eco_slvt_modes = func shift
