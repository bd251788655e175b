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
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

# Repairs
global_route -start_incremental
# The clock tree stays as built: its buffers and gates, the registers and the
# macros on its nets are held in place through the repairs and keep their sizes,
# so that no clock wire is routed again. The repairs' own legalization may still
# shove other cells aside.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set clock_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] || [on_clock_net $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    $inst setDoNotTouch 1
    incr clock_cells
  }
}
puts "eco: $clock_cells registers, macros and clock tree cells held"

# Slew is repaired with a margin to the 90 ps limit, since sign-off extracts
# afresh; the top's long channel nets take a wider one.
set slew_margin [dict get $settings eco_slew_margin]
if {[llength $partitions] > 0} {
  set slew_margin [dict get $settings eco_top_slew_margin]
}
puts "eco: slew and load repaired with $slew_margin% in hand"
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
# Hold repair may spend setup slack only down to the best of the clocks' base
# worst slacks, so that no clock's worst slack falls below its base figure
set setup_guard 0.0
dict for {name figures} $start_summary {
  if {[lindex $figures 0] ne "none"} {
    set setup_guard [expr {max($setup_guard, [lindex $figures 0])}]
  }
}
puts "eco: hold repair keeps setup slack above $setup_guard ps"
# Hold repair runs only where some endpoint lies within the margin: the repair
# also pads every narrowly met endpoint, which a level that already meets the
# margin doesn't need.
set before_hold [cell_names]
tee -variable hold_log -quiet {report_worst_slack -min}
set hold_worst [lindex $hold_log end]
if {![string is double -strict $hold_worst]} {
  puts "FLOW-ERROR: no worst hold slack in '$hold_log'"
  exit 1
}
if {$hold_worst < [dict get $settings eco_hold_margin]} {
  repair_hold -hold_margin [dict get $settings eco_hold_margin] -setup_margin $setup_guard -max_buffer_percent 5
} else {
  puts "eco: hold worst $hold_worst ps meets the [dict get $settings eco_hold_margin] ps margin, no hold repair"
}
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
    $inst setDoNotTouch [lindex [dict get $start $name] 4]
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

# Wires of every touched net are taken up and routed again; none is a clock net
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

# Timing after the edits, against the base
extract_both eco
set end_summary [timing_summary]
report_summary after $end_summary

# Setup lost to the new wires' load is won back by swapping cells on the late
# paths from the regular to the low threshold voltage. The twins share their
# footprint and pins, so nothing moves or is routed again. A swap that leaves a
# hold path through the cell with little slack is taken back. Clock tree cells
# are never swapped.
proc faster_twin {inst} {
  if {[$inst isDoNotTouch] || [on_clock_net $inst]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] || [string match *DFF* $master] || [string match SDF* $master]} {
    return ""
  }
  set cells [get_lib_cells -quiet */$twin]
  return [expr {[llength $cells] ? [get_name [lindex $cells 0]] : ""}]
}
proc swap_faster {inst twin pin hold_floor} {
  set master [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] $twin
  set hold_slack [get_property $pin slack_min]
  if {$hold_slack ne "" && $hold_slack < $hold_floor} {
    replace_cell [get_cells [$inst getName]] $master
    return 0
  }
  return 1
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
        if {[swap_faster $inst $twin $pin $hold_floor]} {
          lappend swapped [$inst getName]
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

# The latest path into one endpoint, by its full name
proc endpoint_path {name} {
  set target [get_pins -quiet $name]
  if {[llength $target] == 0} {
    set target [get_ports -quiet $name]
  }
  if {[llength $target] == 0} {
    return ""
  }
  return [lindex [find_timing_paths -path_delay max -to $target] 0]
}

# One endpoint's slack is won back a cell at a time, the slowest stage first
proc recover_endpoint {name target hold_floor} {
  set block [ord::get_db_block]
  set swapped {}
  set tried [dict create]
  for {set pass 0} {$pass < 12} {incr pass} {
    set path [endpoint_path $name]
    if {$path eq "" || [get_property $path slack] >= $target} {
      break
    }
    set best ""
    set best_delay -1.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL" && ![dict exists $tried [$inst getName]] && [faster_twin $inst] ne ""
            && $arrival - $previous > $best_delay} {
          set best_delay [expr {$arrival - $previous}]
          set best $inst
          set best_pin $pin
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      break
    }
    dict set tried [$best getName] 1
    if {[swap_faster $best [faster_twin $best] $best_pin $hold_floor]} {
      lappend swapped [$best getName]
    }
  }
  return $swapped
}

# The base's figures: each clock's worst and total slack, and the endpoints near
# the worst, as the targets session timed the base. Where a clock is missing
# there, this session's start figures stand.
set targets $start_summary
set endpoint_targets {}
if {[info exists ::env(ECO_TARGETS)]} {
  set handle [open $::env(ECO_TARGETS)]
  foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lassign [split $line \t] kind clock name slack total
    if {$kind eq "clock"} {
      dict set targets $clock [list $slack $total]
    } elseif {$kind eq "endpoint"} {
      lappend endpoint_targets [list $clock $name $slack]
    } else {
      puts "FLOW-ERROR: unreadable line in $::env(ECO_TARGETS): $line"
      exit 1
    }
  }
  close $handle
}
dict for {name figures} $targets {
  puts [format "eco: target %-8s setup worst %s ps, total %s ps" $name {*}$figures]
}

set hold_floor [expr {[dict get $settings eco_hold_margin] + 5.0}]
set margin [dict get $settings eco_setup_margin]
set swaps [open $out/eco.swapped.txt w]
dict for {name figures} $targets {
  lassign $figures worst total
  if {$worst eq "none" || ![dict exists $end_summary $name]} {
    continue
  }
  set new_worst [lindex [dict get $end_summary $name] 0]
  if {$new_worst < $worst + $margin} {
    set swapped [recover_setup $name [expr {$worst + $margin}] $hold_floor]
    puts "eco: $name setup worst $new_worst ps against $worst ps, [llength $swapped] cells swapped to the low threshold"
    foreach cell $swapped {
      puts $swaps $cell
    }
  }
}

# No endpoint near a clock's worst is left later than in the base. Each is
# brought to the margin above its base slack, since sign-off's extraction of the
# clock wires beside rerouted nets can read a few hundredths of a picosecond
# apart from this session's.
set short 0
set unknown 0
set endpoint_swaps 0
foreach target $endpoint_targets {
  lassign $target clock name slack
  set path [endpoint_path $name]
  if {$path eq ""} {
    incr unknown
    continue
  }
  if {[get_property $path slack] < $slack + $margin} {
    set swapped [recover_endpoint $name [expr {$slack + $margin}] $hold_floor]
    incr endpoint_swaps [llength $swapped]
    foreach cell $swapped {
      puts $swaps $cell
    }
    set path [endpoint_path $name]
    if {[get_property $path slack] < $slack} {
      incr short
      puts [format "eco: endpoint %s of %s at %.2f ps against the base's %.2f ps" $name $clock [get_property $path slack] $slack]
    }
  }
}
close $swaps
puts "eco: [llength $endpoint_targets] endpoints near their clock's worst checked, $endpoint_swaps cells swapped for them, $short still short of the base, $unknown not found"
if {$unknown > 0} {
  puts "FLOW-ERROR: $unknown endpoints of the targets are not in the design"
  exit 1
}

set end_summary [timing_summary]
report_summary final $end_summary
set lost 0
dict for {name figures} $start_summary {
  lassign $figures worst total
  lassign [dict get $end_summary $name] new_worst new_total
  if {$worst ne "none" && ($new_worst < $worst || $new_total < $total)} {
    puts "eco: setup of $name is worse than at the start"
    incr lost
  }
}
dict for {name figures} $targets {
  lassign $figures worst total
  if {![dict exists $end_summary $name]} {
    continue
  }
  lassign [dict get $end_summary $name] new_worst new_total
  if {$worst ne "none" && ($new_worst < $worst || $new_total < $total)} {
    puts [format "eco: setup of %s is short of the base: worst %.2f ps against %.2f ps, total %.2f ps against %.2f ps" \
      $name $new_worst $worst $new_total $total]
  }
}
report_stage_timing eco
write_stage eco
if {$lost > 0} {
  puts "FLOW-ERROR: the ECO lost setup on $lost clocks"
  exit 1
}
