# Fillers, final checks and the hand-off netlist
source flow/load.tcl

# Rows take the implant of the cells beside them, so each flavor has its fillers
set fillers {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_supplies
tee -variable placement_log [list check_placement -verbose]
if {[regexp -nocase {violation|overlap|error} $placement_log]} {
  puts "FLOW-ERROR: placement is not legal"
  exit 1
}

flow_hook finish_checks $out

source flow/extract_rc.tcl
extract_both finish
reread_constraints
report_stage_timing finish
write_stage finish
write_verilog -remove_cells $fillers $out/$level.v
