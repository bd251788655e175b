# Automotive revision: hold and transition repair on a copy of the routed base
source flow/load.tcl
source flow/fences.tcl
source eco/recover.tcl

set block [ord::get_db_block]
set max_layer [dict get $settings max_layer]
set_routing_layers -signal [dict get $settings min_layer]-$max_layer -clock M4-$max_layer

free_partition_constants

# Fill comes out before the edits and goes back in the finish stage
remove_fillers
# The port budgets count from the register that sign-off picks on these wires, as
# in the targets and shift sessions: read before extraction, the top's reference
# register sat 20 ps later, and the repair session read an input into the memory
# partition's scan pins 20 ps short of sign-off (run 021)
extract_both eco_start
reread_constraints
set start_summary [timing_summary]
report_summary before $start_summary

# Cells and places at one moment: those of the base, and those before each round
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  return $state
}
set start [cell_state]

# Repairs
global_route -start_incremental
# The clock tree stays as built: its buffers and gates, the registers and the
# macros on its nets are held in place through the repairs and keep their sizes,
# so that no clock wire is routed again. The repairs' own legalization may still
# shove other cells aside.
proc hold_clock_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] || [on_clock_net $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
      $inst setDoNotTouch 1
      incr count
    }
  }
  return $count
}
puts "eco: [hold_clock_cells] registers, macros and clock tree cells held"

# Slew is repaired with a margin to the 90 ps limit, since sign-off extracts
# afresh; the top's long channel nets take a wider one.
set slew_margin [dict get $settings eco_slew_margin]
if {[llength $partitions] > 0} {
  set slew_margin [dict get $settings eco_top_slew_margin]
}
puts "eco: slew and load repaired with $slew_margin% in hand"
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
# Hold repair runs only where some endpoint lies within the margin: the repair
# also pads every narrowly met endpoint, which a level that already meets the
# margin doesn't need.
set hold_margin [dict get $settings eco_hold_margin]
if {[llength $partitions] > 0} {
  set hold_margin [dict get $settings eco_top_hold_margin]
}
set before_hold [cell_names]

# A few endpoints under the margin each get a buffer of the regular threshold at
# their own pin, one a round for up to four rounds, where their setup slack stays
# hold_cell_delay ps (the buffer's delay at SS is under 20) over their clock's
# start figure. On the router, repair_hold
# added 1,151 cells for endpoints from +0.6 ps up, and its delay on the scan
# inputs raised their setup time in the router's view from 48 to 125 ps, which
# the top's paths into them could not give; an HB1 there still gave 107 ps (run
# 021). The buffer gives a few ps at FF, which these endpoints lack, for a
# fraction of a delay cell's setup. More endpoints, and those left, go to
# repair_hold.
set hold_pins_most 400
set hold_cell_delay 20
proc hold_pin_misses {margin} {
  lmap path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }
}
set misses [hold_pin_misses $hold_margin]
puts "eco: [llength $misses] endpoints under the $hold_margin ps hold margin"
# After the buffers, repair_hold runs only for endpoints still under 0 ps: for
# the one endpoint that four buffers left under 5 ps on the router it had added
# some 1,000 cells and resized the scan inputs' port buffers (run 021)
set repair_margin $hold_margin
if {[llength $misses] > 0 && [llength $misses] <= $hold_pins_most} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set hold_cell BUFx2_ASAP7_75t_R
  set delay_cells 0
  set left {}
  for {set round 1} {$round <= 4 && [llength $misses] > 0} {incr round} {
    foreach pin_name $misses {
      if {$pin_name in $left} {
        continue
      }
      set setup_paths [find_timing_paths -path_delay max -to [get_pins $pin_name] -group_path_count 1]
      set fits 0
      if {[llength $setup_paths] == 0} {
        set fits 1
      } else {
        set setup_path [lindex $setup_paths 0]
        set clock [get_name [get_property $setup_path endpoint_clock]]
        set floor [expr {[dict exists $start_summary $clock] ? max(0.0, [lindex [dict get $start_summary $clock] 0]) : 0.0}]
        set fits [expr {[get_property $setup_path slack] >= $floor + $hold_cell_delay}]
      }
      if {!$fits} {
        lappend left $pin_name
        continue
      }
      # The load is held, which insert_buffer refuses, so it is let go for the
      # insertion alone; the delay cell lands on the load's net side, not in it
      set inst [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name holdfix
      $inst setDoNotTouch $held
      incr delay_cells
    }
    set misses {}
    foreach pin_name [hold_pin_misses $hold_margin] {
      if {$pin_name ni $left} {
        lappend misses $pin_name
      }
    }
  }
  puts "eco: $delay_cells delay cells at endpoint pins, [llength [concat $left $misses]] endpoints still under the $hold_margin ps margin"
  set repair_margin 0.0
}

# Hold repair may spend setup slack only down to the best base worst slack of
# the clocks that it repairs, so that no clock's worst slack falls below its
# base figure. A clock whose hold meets the margin is left out, since its far
# larger slack would bar repair on the tight clock's paths. So a second pass
# repairs what the first left, with only the clocks that still miss.
proc hold_guard {start_summary hold_margin} {
  set guard none
  dict for {name figures} $start_summary {
    set paths [find_timing_paths -path_delay min -path_group $name -group_path_count 1]
    if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $hold_margin} {
      continue
    }
    set worst [lindex $figures 0]
    if {$worst eq "none"} {
      set worst 0.0
    }
    set guard [expr {$guard eq "none" ? max(0.0, $worst) : max($guard, $worst)}]
  }
  return $guard
}
set last_guard none
for {set pass 1} {$pass <= 2} {incr pass} {
  set setup_guard [hold_guard $start_summary $repair_margin]
  if {$setup_guard eq "none"} {
    puts "eco: hold meets the $repair_margin ps margin on every clock, no hold repair"
    break
  }
  if {$setup_guard eq $last_guard} {
    break
  }
  puts "eco: hold repair pass $pass keeps setup slack above $setup_guard ps"
  repair_hold -hold_margin $repair_margin -setup_margin $setup_guard -max_buffer_percent 5
  set last_guard $setup_guard
}
puts "hold: [write_new_cells $before_hold $out/eco.hold_cells.txt] cells added"
repair_timing -setup -setup_margin 0
join_fences

# Only new and resized cells are legalized; every other cell of the reference
# state is held in place, and gets its status back afterwards
proc legalize_changed {reference} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $reference $name]} {
      continue
    }
    if {[lindex [dict get $reference $name] 2] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name]} {
      $inst setPlacementStatus [lindex [dict get $reference $name] 3]
      $inst setDoNotTouch [lindex [dict get $reference $name] 4]
    }
  }
}

# Cells added, resized, moved or removed against a reference state. With a file,
# each is written there and the counts are printed. Returns the nets that the
# changed cells touch.
proc changed_nets {reference {file {}}} {
  set block [ord::get_db_block]
  set touched [dict create]
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  if {$file ne {}} {
    set changes [open $file w]
    puts $changes "#cell\tchange\tmaster"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $reference $name]} {
      set change added
    } else {
      lassign [dict get $reference $name] location orient old_master
      set change {}
      if {$old_master ne $master} {
        lappend change resized
      }
      if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend change moved
      }
      if {$change eq {}} {
        continue
      }
    }
    foreach kind $change {
      dict incr counts $kind
    }
    if {$file ne {}} {
      puts $changes "$name\t[join $change ,]\t$master"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [dict keys $reference] {
    if {[$block findInst $name] eq "NULL"} {
      dict incr counts removed
      if {$file ne {}} {
        puts $changes "$name\tremoved\t[lindex [dict get $reference $name] 2]"
      }
    }
  }
  if {$file ne {}} {
    close $changes
    puts "eco: [dict get $counts added] cells added, [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts removed] removed"
  }
  return $touched
}

# Wires of every touched net are taken up and routed again; none is a clock net
proc route_again {touched} {
  global settings max_layer out
  foreach net [dict values $touched] {
    if {[$net getSigType] eq "CLOCK"} {
      puts "FLOW-ERROR: the ECO touched clock net [$net getName]"
      exit 1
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
    -bottom_routing_layer [dict get $settings min_layer] -top_routing_layer $max_layer \
    -droute_end_iter 64 -verbose 1
  check_supplies
}

legalize_changed $start
set touched [changed_nets $start $out/eco.changes.tsv]
route_again $touched

# Timing after the edits, against the base
extract_both eco
reread_constraints
set end_summary [timing_summary]
report_summary after $end_summary

# Slew and load repaired once more on the routed wires, where they still miss,
# and hold once more where that repair left it under the margin. The first
# repair timed the nets that hold repair made or changed by estimate, and hold
# repair downsizes drivers: in run 019's memory partition three pins of hold
# cells' nets ended at 90.2 to 93.8 ps, over the 90 ps limit, behind an input
# buffer that hold repair had made smaller and behind a delay cell on a 20 um
# wire, and the driver that the slew repair then sized up left 1.7 ps of hold.
for {set round 1} {$round <= 2} {incr round} {
  set misses [slew_misses]
  set hold_now [hold_worst]
  if {$misses == 0 && $hold_now >= $repair_margin} {
    break
  }
  puts "eco: routed round $round: $misses slew or load misses, hold worst $hold_now ps"
  set before_round [cell_state]
  hold_clock_cells
  global_route -start_incremental
  if {$misses > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  }
  set setup_guard [hold_guard $start_summary $repair_margin]
  if {$setup_guard ne "none"} {
    puts "eco: routed round $round: hold repair keeps setup slack above $setup_guard ps"
    set before_hold [cell_names]
    repair_hold -hold_margin $repair_margin -setup_margin $setup_guard -max_buffer_percent 5
    set handle [open $out/eco.hold_cells.txt a]
    set known [dict create]
    foreach name $before_hold {
      dict set known $name 1
    }
    foreach name [cell_names] {
      if {![dict exists $known $name]} {
        puts $handle $name
      }
    }
    close $handle
  }
  join_fences
  legalize_changed $before_round
  route_again [changed_nets $before_round]
  changed_nets $start $out/eco.changes.tsv
  extract_both eco
  reread_constraints
  set end_summary [timing_summary]
  report_summary after $end_summary
}

# Setup won back against the base's figures
set targets $start_summary
set endpoint_targets {}
if {[info exists ::env(ECO_TARGETS)]} {
  lassign [read_targets $::env(ECO_TARGETS) $start_summary] targets endpoint_targets
}
set swaps [open $out/eco.swapped.txt w]
recover_targets $targets $endpoint_targets $end_summary $swaps [mode_tiers func]
close $swaps

set end_summary [timing_summary]
report_summary final $end_summary
set lost 0
dict for {name figures} $start_summary {
  lassign $figures worst total
  lassign [dict get $end_summary $name] new_worst new_total
  if {$worst ne "none" && ([below_figure $new_worst $worst] || [below_figure $new_total $total])} {
    puts "eco: setup of $name is worse than at the start"
    incr lost
  }
}
report_short $targets $end_summary
report_stage_timing eco
write_stage eco
if {$lost > 0} {
  puts "FLOW-ERROR: the ECO lost setup on $lost clocks"
  exit 1
}
