# Early clock subtrees, lifted by one tree buffer each

proc lift_key {name} {
  string map {\\ {}} $name
}

# Slow-corner clock arrival at each register of a clock, hardened blocks left out
proc lift_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict set arrivals [lift_key [get_full_name $pin]] $arrival
    }
  }
  return $arrivals
}

# Arrivals of the registers below a clock net, through tree buffers and clock gates
proc lift_below {net arrivals} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set key [lift_key "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $arrivals $key]} {
      lappend found [dict get $arrivals $key]
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach output {Y GCLK} {
      set out [$inst findITerm $output]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[lift_below [$out getNet] $arrivals]
      }
    }
  }
  return $found
}

# The highest nets whose registers arrive on average more than threshold ps before the mean
proc lift_nets {net arrivals mean threshold} {
  set found [lift_below $net $arrivals]
  if {[llength $found] == 0} {
    return {}
  }
  set subtree_mean [expr {[tcl::mathop::+ {*}$found] / [llength $found]}]
  if {$subtree_mean < $mean - $threshold} {
    puts [format "clock: %s leads %d registers, %.1f ps early on average and %.1f ps at most" [$net getName] \
      [llength $found] [expr {$mean - $subtree_mean}] [expr {$mean - [tcl::mathfunc::min {*}$found]}]]
    return [list [$net getName]]
  }
  set chosen {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output {Y GCLK} {
      set out [$inst findITerm $output]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend chosen {*}[lift_nets [$out getNet] $arrivals $mean $threshold]
      }
    }
  }
  return $chosen
}

# The buffer that lifts a net: its driver's own cell where that is a buffer, so
# that the loads keep the slew that the tree gave them
proc lift_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        return [$master getName]
      }
    }
  }
  return BUFx12f_ASAP7_75t_L
}

# Clock pins of the hardened partitions on a clock, each with the earliest and
# latest slow-corner arrival at its registers inside (from the partition's
# latency table), as {pin earliest latest}
proc lift_partition_pins {clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set table $::env(BUILD)/[$master getName]/[$master getName].latency.tsv
    set handle [open $table]
    foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
      lassign [split $line \t] port registers earliest latest
      set iterm [$inst findITerm $port]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/$port"]
      set clocks [get_property $pin clocks]
      if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock] < 0} {
        continue
      }
      lappend found [list $pin $earliest $latest]
    }
    close $handle
  }
  return $found
}

# Lifts the clock pin of each partition whose registers start more than spread
# ps before the clock's latest register in the whole segment, by a chain of
# tree buffers ahead of the pin, each timed before the next is added
proc lift_partitions {clock top_latest spread {dry 0}} {
  set pins [lift_partition_pins $clock]
  set latest $top_latest
  foreach entry $pins {
    lassign $entry pin earliest inner_latest
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] + $inner_latest)}]
  }
  set added 0
  foreach entry $pins {
    lassign $entry pin earliest inner_latest
    set name [get_full_name $pin]
    set start [get_property $pin arrival_max_rise]
    for {set count 0} {$count < 4} {incr count} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival + $earliest >= $latest - $spread} {
        break
      }
      if {$dry} {
        incr added
        break
      }
      set db_pin [sta::sta_to_db_pin $pin]
      insert_buffer -buffer_cell [lift_buffer [$db_pin getNet]] -load_pins [list $pin] -buffer_name clklift
      incr added
    }
    if {$count > 0 && !$dry} {
      puts [format "clock: %s lifted by %d tree buffers, %.1f ps, its registers from %.1f to %.1f ps against the latest %.1f ps" \
        $name $count [expr {[get_property $pin arrival_max_rise] - $start}] \
        [expr {$start + $earliest}] [expr {[get_property $pin arrival_max_rise] + $earliest}] $latest]
    }
  }
  return $added
}

# Clock nets whose routed slew at a load exceeds limit ps, each as {net loads x y
# cell}: the loads over the limit, and a repeater of the driver's cell. The slow
# loads are grouped by their side of the driver (north, south, east or west, by
# the larger offset), and each side gets a repeater of its own: in run 021 one
# net went 43 um south and 86 um north along a channel, the centre of its three
# loads lay inside a block and moved back beside the driver, and the repeater
# there drove the same wire at 112.6 ps. Several slow loads on one side get it at
# their centre, which takes their branches off the long wire; halfway to them, the
# repeater's own input was routed round the top edge of router 0, whose abstract
# blocks M6 beside the channel, and read 106 ps. A single slow load gets it beside
# the driver in the middle of the channel, where its wire can start on a free
# track: beside the load, the wire still went round router 2's top edge and read
# 88 ps (run 018), and from the channel's middle 27.
proc channel_middle {x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set left ""
  set right ""
  set below ""
  set above ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] / double($dbu)}]
    set x_max [expr {[$box xMax] / double($dbu)}]
    set y_min [expr {[$box yMin] / double($dbu)}]
    set y_max [expr {[$box yMax] / double($dbu)}]
    if {$y >= $y_min && $y <= $y_max} {
      if {$x_max <= $x && ($left eq "" || $x_max > $left)} {
        set left $x_max
      }
      if {$x_min >= $x && ($right eq "" || $x_min < $right)} {
        set right $x_min
      }
    }
    if {$x >= $x_min && $x <= $x_max} {
      if {$y_max <= $y && ($below eq "" || $y_max > $below)} {
        set below $y_max
      }
      if {$y_min >= $y && ($above eq "" || $y_min < $above)} {
        set above $y_min
      }
    }
  }
  if {$left ne "" && $right ne ""} {
    return [list [expr {($left + $right) / 2.0}] $y]
  }
  if {$below ne "" && $above ne ""} {
    return [list $x [expr {($below + $above) / 2.0}]]
  }
  return [list $x $y]
}
proc repeat_candidates {limit} {
  set found {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set slow {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 0} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        lassign [$inst getLocation] x y
        lappend slow [list [get_full_name $pin] $x $y]
      }
    }
    if {$driver eq "" || [llength $slow] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set sides [dict create]
    foreach load $slow {
      lassign $load name x y
      set dx [expr {$x - $driver_x}]
      set dy [expr {$y - $driver_y}]
      if {abs($dy) >= abs($dx)} {
        set side [expr {$dy >= 0 ? "north" : "south"}]
      } else {
        set side [expr {$dx >= 0 ? "east" : "west"}]
      }
      dict lappend sides $side $load
    }
    foreach side [lsort [dict keys $sides]] {
      set loads [dict get $sides $side]
      if {[llength $loads] == 1} {
        lassign [channel_middle [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] repeat_x repeat_y
      } else {
        set sum_x 0
        set sum_y 0
        foreach load $loads {
          incr sum_x [lindex $load 1]
          incr sum_y [lindex $load 2]
        }
        set repeat_x [expr {$sum_x / [llength $loads] / double($dbu)}]
        set repeat_y [expr {$sum_y / [llength $loads] / double($dbu)}]
      }
      lassign [outside_blocks $repeat_x $repeat_y] repeat_x repeat_y
      lappend found [list [$net getName] [lmap load $loads {lindex $load 0}] $repeat_x $repeat_y [[$driver getMaster] getName]]
    }
  }
  return $found
}

# A point inside a hardened block moves to the channel beside its nearest edge,
# since the legalizer would take a cell placed there wherever it finds room
proc outside_blocks {x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set edges [list [list [expr {$x - $left}] [expr {$left - 1.0}] $y] [list [expr {$right - $x}] [expr {$right + 1.0}] $y] \
      [list [expr {$y - $bottom}] $x [expr {$bottom - 1.0}]] [list [expr {$top - $y}] $x [expr {$top + 1.0}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  }
  return [list $x $y]
}
