# Hold and transition repair on the routed design, rerouting only what changed
source flow/load.tcl

source flow/fences.tcl
source flow/extract_rc.tcl
set block [ord::get_db_block]
set max_layer [dict get $settings max_layer]
set_routing_layers -signal [dict get $settings min_layer]-$max_layer -clock M4-$max_layer

# The repairs time on wires extracted as sign-off extracts them, at both corners,
# with the port budgets counted from the register that sign-off picks on them. The
# budgets had counted from a register chosen before extraction, and a router input
# read 6.2 ps of hold here where sign-off read -0.2 ps (run 021).
extract_both eco_start
reread_constraints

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
# Hold. A few endpoints under the margin each get delay cells at their own pin,
# while their setup slack can take it. repair_hold on the router's four such
# endpoints (run 021) added 272 cells and resized 182, and the placement and
# wires that they moved took the configuration inputs' setup from +23.2 to
# +6.8 ps. Many endpoints, or one that delay cells cannot mend, go to
# repair_hold, which may not take setup below its figure before the repair.
set hold_margin [dict get $settings eco_hold_margin]
# At most this many endpoints are mended by delay cells at their pins, each only
# where its setup slack is this many ps over the guard (an HB1 at SS is under 40)
set hold_pins_most 50
set hold_cell_delay 40
set setup_guard [expr {max(0.0, $setup_slack)}]
set hold_cell [lindex [dict get $settings hold_cells] 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc hold_misses {margin} {
  lmap path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }
}
set misses [hold_misses $hold_margin]
set delay_cells 0
set left {}
if {[llength $misses] <= $hold_pins_most} {
  for {set round 1} {$round <= 4 && [llength $misses] > 0} {incr round} {
    set left {}
    foreach pin_name $misses {
      set setup_paths [find_timing_paths -path_delay max -to [get_pins $pin_name] -group_path_count 1]
      set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
      if {$setup < $setup_guard + $hold_cell_delay} {
        lappend left $pin_name
        continue
      }
      set inst [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name holdfix
      incr delay_cells
    }
    set misses {}
    foreach pin_name [hold_misses $hold_margin] {
      if {$pin_name ni $left} {
        lappend misses $pin_name
      }
    }
  }
  set misses [concat $left $misses]
  puts "hold: $delay_cells delay cells at endpoint pins, [llength $misses] endpoints still under the $hold_margin ps margin"
}
if {[llength $misses] > 0} {
  puts "eco: hold repair keeps setup slack above $setup_guard ps"
  repair_hold -hold_margin $hold_margin -setup_margin $setup_guard -max_buffer_percent 20 -warn_on_max_buffer_count
}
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

extract_both eco
reread_constraints
report_stage_timing eco
write_stage eco
