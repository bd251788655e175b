# Automotive revision: hold and transition repair on a copy of the routed base
source flow/load.tcl
source flow/fences.tcl

set block [ord::get_db_block]
set max_layer [dict get $settings max_layer]
set_routing_layers -signal [dict get $settings min_layer]-$max_layer -clock M4-$max_layer

# Extracted wires at both corners
# One SPEF read without a corner annotates only the first one, and hold at the
# fast corner then reads several picoseconds off the sign-off figure.
proc extract_both {name} {
  global out platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner_name $corners {
    read_spef -corner $corner_name $out/$name.spef
  }
}

# Worst and total setup slack of each clock, hold slack and limit misses
proc timing_summary {} {
  set summary [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set total 0.0
    foreach path [find_timing_paths -path_delay max -path_group $name -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $path slack]}]
    }
    dict set summary $name [list $worst $total]
  }
  return $summary
}
proc report_summary {when summary} {
  dict for {name figures} $summary {
    lassign $figures worst total
    puts [format "eco: %-6s %-8s setup worst %s ps, total %.2f ps" $when $name $worst $total]
  }
  tee -variable hold_log -quiet {report_worst_slack -min}
  tee -variable slew_log -quiet {report_check_types -max_slew -max_capacitance -violators}
  puts "eco: $when hold worst [lindex $hold_log end] ps, [regexp -all -line {VIOLATED} $slew_log] slew or load misses"
}

# Sign-off holds no partition output at its tied value, so the slew on the nets
# behind those outputs counts there. The repairs see them the same way.
foreach partition $partitions {
  set handle [open $::env(BUILD)/$partition/$partition.constants.tsv]
  set constants [lrange [split [string trim [read $handle]] \n] 1 end]
  close $handle
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    foreach line $constants {
      set port [lindex [split $line \t] 0]
      unset_case_analysis [get_pins "[$inst getName]/[string map {[ \\[ ] \\]} $port]"]
    }
  }
}

# Fill comes out before the edits and goes back in the finish stage
remove_fillers
extract_both eco_start
set start_summary [timing_summary]
report_summary before $start_summary

# Cells and places of the base
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repairs
# The tree's nets are left alone by the repairs, which skip clock nets. Slew is
# repaired with a 5% margin to the 90 ps limit, since sign-off extracts afresh.
global_route -start_incremental
repair_design -slew_margin [dict get $settings eco_slew_margin] -cap_margin [dict get $settings eco_slew_margin]
# Hold repair may spend setup slack only down to the best of the clocks' base
# worst slacks, so that no clock's worst slack falls below its base figure
set setup_guard 0.0
dict for {name figures} $start_summary {
  if {[lindex $figures 0] ne "none"} {
    set setup_guard [expr {max($setup_guard, [lindex $figures 0])}]
  }
}
puts "eco: hold repair keeps setup slack above $setup_guard ps"
set before_hold [cell_names]
repair_hold -hold_margin [dict get $settings eco_hold_margin] -setup_margin $setup_guard -max_buffer_percent 5
puts "hold: [write_new_cells $before_hold $out/eco.hold_cells.txt] cells added"
repair_timing -setup -setup_margin 0
join_fences

# Only new and resized cells are legalized; every other start cell is held in place
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    continue
  }
  if {[lindex [dict get $start $name] 2] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 3]
  }
}

# Changes against the base, and the nets that they touch
set touched [dict create]
set counts [dict create added 0 resized 0 moved 0 removed 0]
set changes [open $out/eco.changes.tsv w]
puts $changes "#cell\tchange\tmaster"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start $name]} {
    set change added
  } else {
    lassign [dict get $start $name] location orient old_master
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
  puts $changes "$name\t[join $change ,]\t$master"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
    puts $changes "$name\tremoved\t[lindex [dict get $start $name] 2]"
  }
}
close $changes
puts "eco: [dict get $counts added] cells added, [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts removed] removed"

# Wires of every touched net are taken up and routed again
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

# Timing after the edits, against the base
extract_both eco
set end_summary [timing_summary]
report_summary after $end_summary

# Setup lost to the new wires' load is won back by swapping cells on the late
# paths from the regular to the low threshold voltage. The twins share their
# footprint and pins, so nothing moves or is routed again. A swap that leaves a
# hold path through the cell with little slack is taken back.
proc faster_twin {inst} {
  if {[$inst isDoNotTouch]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] || [string match *DFF* $master] || [string match SDF* $master]} {
    return ""
  }
  set cells [get_lib_cells -quiet */$twin]
  return [expr {[llength $cells] ? [get_name [lindex $cells 0]] : ""}]
}
proc recover_setup {clock target hold_floor} {
  set block [ord::get_db_block]
  set swapped {}
  for {set pass 0} {$pass < 40} {incr pass} {
    set paths [find_timing_paths -path_delay max -path_group $clock -slack_max $target -group_path_count 20 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [set twin [faster_twin $inst]] eq ""} {
          continue
        }
        set master [[$inst getMaster] getName]
        replace_cell [get_cells [$inst getName]] $twin
        set hold_slack [get_property $pin slack_min]
        if {$hold_slack ne "" && $hold_slack < $hold_floor} {
          replace_cell [get_cells [$inst getName]] $master
          continue
        }
        lappend swapped [$inst getName]
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

set lost 0
set swaps [open $out/eco.swapped.txt w]
dict for {name figures} $start_summary {
  lassign $figures worst total
  if {$worst eq "none"} {
    continue
  }
  lassign [dict get $end_summary $name] new_worst new_total
  if {$new_worst < $worst + [dict get $settings eco_setup_margin]} {
    set swapped [recover_setup $name [expr {$worst + [dict get $settings eco_setup_margin]}] \
      [expr {[dict get $settings eco_hold_margin] + 5.0}]]
    puts "eco: $name setup worst $new_worst ps against $worst ps, [llength $swapped] cells swapped to the low threshold"
    foreach cell $swapped {
      puts $swaps $cell
    }
  }
}
close $swaps
set end_summary [timing_summary]
report_summary final $end_summary
dict for {name figures} $start_summary {
  lassign $figures worst total
  lassign [dict get $end_summary $name] new_worst new_total
  if {$worst ne "none" && ($new_worst < $worst || $new_total < $total)} {
    puts "eco: setup of $name is worse than the base's"
    incr lost
  }
}
report_stage_timing eco
write_stage eco
if {$lost > 0} {
  puts "FLOW-ERROR: the ECO lost setup on $lost clocks"
  exit 1
}
