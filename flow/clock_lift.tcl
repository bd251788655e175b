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
