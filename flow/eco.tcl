# Hold and transition repair on the routed design, rerouting only what changed
source flow/load.tcl

source flow/fences.tcl
set block [ord::get_db_block]
set max_layer [dict get $settings max_layer]
set_routing_layers -signal [dict get $settings min_layer]-$max_layer -clock M4-$max_layer
extract_for_timing eco

tee -variable hold_log -quiet {report_worst_slack -min}
tee -variable setup_log -quiet {report_worst_slack -max}
tee -variable slew_log -quiet {report_check_types -max_slew -max_capacitance -violators}
set slew_misses [regexp -all -line {VIOLATED} $slew_log]
set hold_slack [lindex $hold_log end]
set setup_slack [lindex $setup_log end]
puts "eco: setup slack $setup_slack ps, hold slack $hold_slack ps and $slew_misses slew or load misses before"

# Sign-off holds the registers on port paths within 50 ps of their mean clock
# arrival. The top's routed tree left its west end about 50 ps early in run 017,
# where the tree builder's own estimate had not seen it, so with clock_lift set
# each subtree whose registers arrive on average more than that many ps before
# the clock's mean, on this extraction, gets one tree buffer at its root.
set lift {}
if {[dict exists $settings clock_lift]} {
  source flow/clock_lift.tcl
  foreach clock [all_clocks] {
    set arrivals [lift_arrivals [get_name $clock]]
    if {[dict size $arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set root [[$block findBTerm [get_name $clock]] getNet]
    lappend lift {*}[lift_nets $root $arrivals $mean [dict get $settings clock_lift]]
  }
}

# A clean design is written as it stands, so that the ECO adds nothing it doesn't need
if {$hold_slack >= 0 && $setup_slack >= 0 && $slew_misses == 0 && [llength $lift] == 0} {
  close [open $out/eco.hold_cells.txt w]
  puts "eco: nothing to repair"
  report_stage_timing eco
  write_stage eco
  exit 0
}

# Cells and places before the edits
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
foreach net_name $lift {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -buffer_name clklift
}
puts "clock: [llength $lift] early subtrees lifted by a tree buffer"
set before [cell_names]
repair_design
repair_hold -hold_margin [dict get $settings eco_hold_margin] -max_buffer_percent 20 -warn_on_max_buffer_count
repair_timing -setup -setup_margin 0
puts "hold: [write_new_cells $before $out/eco.hold_cells.txt] cells added"
join_fences
detailed_placement

# Wires of every net at a new, moved or resized cell are taken up and routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $locations $name] && [dict get $locations $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/eco.drc.rpt \
  -bottom_routing_layer [dict get $settings min_layer] -top_routing_layer $max_layer -verbose 1
check_supplies

extract_for_timing eco
report_stage_timing eco
write_stage eco
