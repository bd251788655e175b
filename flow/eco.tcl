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
# With clock_lift_flat set as well, the partitions' clock pins are lifted too,
# until their registers start within that many ps of the latest register in the
# whole segment (each partition's inner latency from its abstract), as the top's
# tree clocked router 0 and the memory partition early in run 017.
set lift {}
set top_latest [dict create]
set partition_lifts 0
source flow/clock_lift.tcl
if {[dict exists $settings clock_lift]} {
  foreach clock [all_clocks] {
    set arrivals [lift_arrivals [get_name $clock]]
    if {[dict size $arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set root [[$block findBTerm [get_name $clock]] getNet]
    lappend lift {*}[lift_nets $root $arrivals $mean [dict get $settings clock_lift]]
    dict set top_latest [get_name $clock] [tcl::mathfunc::max {*}[dict values $arrivals]]
    if {[dict exists $settings clock_lift_flat]} {
      incr partition_lifts [lift_partitions [get_name $clock] [dict get $top_latest [get_name $clock]] \
        [dict get $settings clock_lift_flat] 1]
    }
  }
}

# Long clock nets
# The top's west channel is tall and narrow, and a tree net from its foot to
# loads 100 to 130 um up read 98 ps of slew at sign-off (run 017), where the tree
# builder had estimated 50. Each clock net with a load over clock_repeat_slew on
# this extraction gets a repeater, placed as repeat_candidates says.
set repeats {}
if {[dict exists $settings clock_repeat_slew]} {
  set repeats [repeat_candidates [dict get $settings clock_repeat_slew]]
}

# A clean design is written as it stands, so that the ECO adds nothing it doesn't need
if {$hold_slack >= 0 && $setup_slack >= 0 && $slew_misses == 0 && [llength $lift] == 0 && $partition_lifts == 0 && [llength $repeats] == 0} {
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
  insert_buffer -buffer_cell [lift_buffer [$block findNet $net_name]] -net [get_nets $net_name] -buffer_name clklift
}
puts "clock: [llength $lift] early subtrees lifted by a tree buffer"
if {$partition_lifts > 0} {
  dict for {clock latest} $top_latest {
    lift_partitions $clock $latest [dict get $settings clock_lift_flat]
  }
}
foreach repeat $repeats {
  lassign $repeat net_name loads repeat_x repeat_y cell
  insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $repeat_x $repeat_y] -buffer_name clkrepeat
  puts [format "clock: %s repeated at (%.1f, %.1f) for %d loads" $net_name $repeat_x $repeat_y [llength $loads]]
}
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
