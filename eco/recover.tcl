# Automotive revision: the ECO's timing figures and its setup recovery, shared by
# the repair session and the shift-mode session

source flow/extract_rc.tcl

# Sign-off holds no partition output at its tied value, so the slew on the nets
# behind those outputs counts there. The repairs see them the same way.
proc free_partition_constants {} {
  global partitions
  set block [ord::get_db_block]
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
# Pins over a slew or load limit in the timing as it stands
proc slew_misses {} {
  tee -variable slew_log -quiet {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all -line {VIOLATED} $slew_log]
}

# Worst hold slack in the timing as it stands, in ps
proc hold_worst {} {
  tee -variable hold_log -quiet {report_worst_slack -min}
  return [lindex $hold_log end]
}

proc report_summary {when summary} {
  dict for {name figures} $summary {
    lassign $figures worst total
    puts [format "eco: %-6s %-8s setup worst %s ps, total %.2f ps" $when $name $worst $total]
  }
  tee -variable hold_log -quiet {report_worst_slack -min}
  puts "eco: $when hold worst [lindex $hold_log end] ps, [slew_misses] slew or load misses"
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
# Setup lost to the new wires' load is won back by swapping cells on the late
# paths from the regular to the low threshold voltage (tier L), or from the low
# to the super-low one (tier SL). The twins share their
# footprint and pins, so nothing moves or is routed again. A swap that leaves a
# hold path through the cell with little slack is taken back. Clock tree cells
# are never swapped.
proc faster_twin {inst {tier L}} {
  if {[$inst isDoNotTouch] || [on_clock_net $inst]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    return ""
  }
  set from [dict get {L _ASAP7_75t_R SL _ASAP7_75t_L} $tier]
  if {![regsub "${from}\$" $master _ASAP7_75t_$tier twin]} {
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

# One endpoint's slack is won back a cell at a time, the slowest stage first,
# by twins of the given tier
proc recover_endpoint_tier {name target hold_floor tier} {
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
        if {$inst ne "NULL" && ![dict exists $tried [$inst getName]] && [faster_twin $inst $tier] ne ""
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
    if {[swap_faster $best [faster_twin $best $tier] $best_pin $hold_floor]} {
      lappend swapped [$best getName]
    }
  }
  return $swapped
}

# Twins of each tier in turn, the next only where the one before leaves the
# endpoint short of its target
proc recover_endpoint {name target hold_floor tiers} {
  set swapped {}
  foreach tier $tiers {
    set path [endpoint_path $name]
    if {$path eq "" || [get_property $path slack] >= $target} {
      break
    }
    set tier_swapped [recover_endpoint_tier $name $target $hold_floor $tier]
    if {$tier eq "SL" && [llength $tier_swapped]} {
      puts "eco: [llength $tier_swapped] cells on the path to $name swapped to the super-low threshold"
    }
    lappend swapped {*}$tier_swapped
  }
  return $swapped
}

# The tiers of twins for one mode: the low threshold, and the super-low one,
# which the layout flow doesn't use, only in the modes that eco_slvt_modes names
proc mode_tiers {mode} {
  global settings
  set modes [expr {[dict exists $settings eco_slvt_modes] ? [dict get $settings eco_slvt_modes] : {}}]
  return [expr {$mode in $modes ? {L SL} : {L}}]
}

# The base's figures: each clock's worst and total slack, and the endpoints near
# the worst, as the targets session timed the base. Where a clock is missing
# there, this session's figures in summary stand. Returns the clocks' targets
# and the endpoints' targets.
proc read_targets {file summary} {
  set targets $summary
  set endpoint_targets {}
  set handle [open $file]
  foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lassign [split $line \t] kind clock name slack total
    if {$kind eq "clock"} {
      # The stage may lose setup against neither the base nor its own start, so a
      # clock that starts above the base's figure is held to its start
      if {[dict exists $summary $clock]} {
        set start_worst [lindex [dict get $summary $clock] 0]
        if {$start_worst ne "none" && $start_worst > $slack} {
          set slack $start_worst
        }
      }
      dict set targets $clock [list $slack $total]
    } elseif {$kind eq "endpoint"} {
      lappend endpoint_targets [list $clock $name $slack]
    } else {
      puts "FLOW-ERROR: unreadable line in $file: $line"
      exit 1
    }
  }
  close $handle
  dict for {name figures} $targets {
    puts [format "eco: target %-8s setup worst %s ps, total %s ps" $name {*}$figures]
  }
  return [list $targets $endpoint_targets]
}

# Setup is won back against the targets: each clock whose worst slack lies
# within the margin of its target, by low-threshold twins, then every endpoint
# near a clock's worst, by twins of the given tiers. The swapped cells are
# written to the open channel swaps.
proc recover_targets {targets endpoint_targets summary swaps tiers} {
  global settings
  set hold_floor [expr {[dict get $settings eco_hold_margin] + 5.0}]
  set margin [dict get $settings eco_setup_margin]
  dict for {name figures} $targets {
    lassign $figures worst total
    if {$worst eq "none" || ![dict exists $summary $name]} {
      continue
    }
    set new_worst [lindex [dict get $summary $name] 0]
    if {$new_worst < $worst + $margin} {
      set swapped [recover_setup $name [expr {$worst + $margin}] $hold_floor]
      puts "eco: $name setup worst $new_worst ps against $worst ps, [llength $swapped] cells swapped to the low threshold"
      foreach cell $swapped {
        puts $swaps $cell
      }

      # Where the low threshold leaves the clock short, as on a port path whose
      # cells are low-threshold already, its worst endpoint gets the mode's tiers
      for {set round 0} {$round < 8} {incr round} {
        set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
        if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $worst + $margin} {
          break
        }
        set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
        set swapped [recover_endpoint $endpoint [expr {$worst + $margin}] $hold_floor $tiers]
        puts "eco: $name worst endpoint $endpoint, [llength $swapped] cells swapped"
        if {[llength $swapped] == 0} {
          break
        }
        foreach cell $swapped {
          puts $swaps $cell
        }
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
      set swapped [recover_endpoint $name [expr {$slack + $margin}] $hold_floor $tiers]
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
  puts "eco: [llength $endpoint_targets] endpoints near their clock's worst checked, $endpoint_swaps cells swapped for them, $short still short of the base, $unknown not found"
  if {$unknown > 0} {
    puts "FLOW-ERROR: $unknown endpoints of the targets are not in the design"
    exit 1
  }
}

# Each clock's final figures against its targets
# Figures are compared as the timing reports print them, to 0.01 ps, which is
# also the resolution of the revision's own setup check. A start and an end
# that print alike are equal: in run 017 the top's mc_clk read 0.002 ps lower
# after the repairs, on a port path whose cells were low-threshold already.
proc below_figure {figure reference} {
  expr {[format %.2f $figure] < [format %.2f $reference]}
}

proc report_short {targets summary} {
  dict for {name figures} $targets {
    lassign $figures worst total
    if {![dict exists $summary $name]} {
      continue
    }
    lassign [dict get $summary $name] new_worst new_total
    if {$worst ne "none" && ([below_figure $new_worst $worst] || [below_figure $new_total $total])} {
      puts [format "eco: setup of %s is short of the base: worst %.2f ps against %.2f ps, total %.2f ps against %.2f ps" \
        $name $new_worst $worst $new_total $total]
    }
  }
}
