# Power of every cell of one level for each given activity, with its pins' nets
source checks/open_design.tcl

set_power_activity -input_ports [get_ports -quiet {scan_en scan_in*}] -density 0 -duty 0

# Cells and their connections
# A cell is in the clock network when every output drives a clock, as the power
# tool's own grouping has it, so the sum of that group can be checked against it.
set cells_out [open $::env(CELLS) w]
puts $cells_out "instance\tmaster\tclock_network\tpins"
set instances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    check_error "no timing instance for $name"
  }
  set pins {}
  set outputs 0
  set clock_outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set direction [string tolower [[$iterm getMTerm] getIoType]]
    lappend pins "$pin_name:$direction:[$net getName]"
    if {$direction eq "output"} {
      incr outputs
      set sta_pin [sta::find_pin "$name/$pin_name"]
      if {$sta_pin ne "NULL" && $sta_pin ne "" && [sta::is_clock $sta_pin]} {
        incr clock_outputs
      }
    }
  }
  set in_clock [expr {$outputs > 0 && $clock_outputs == $outputs}]
  puts $cells_out "$name\t[$master getName]\t$in_clock\t[join $pins { }]"
  lappend instances $name $sta_inst
}
close $cells_out

# Ports and the nets that they drive or take
set ports_out [open $::env(PORTS) w]
puts $ports_out "port\tdirection\tnet"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $ports_out "[$bterm getName]\t[string tolower [$bterm getIoType]]\t[$net getName]"
  }
}
close $ports_out

# Power of each cell: internal, switching and leakage, in W
set power_out [open $::env(RESULTS) w]
puts $power_out "activity\tinstance\tinternal_w\tswitching_w\tleakage_w"
set design_out [open $::env(RESULTS).design w]
puts $design_out "activity\ttotal_w\tsequential_w\tcombinational_w\tclock_w\tmacro_w\tpad_w"
set scene [sta::cmd_scene]
foreach {run saif} $::env(ACTIVITIES) {
  if {![file exists $saif]} {
    check_error "no activity file $saif"
  }
  set handle [open $saif]
  set written [regexp -all -line {^\([^( ]+ \(T0 } [read $handle]]
  close $handle
  tee -variable saif_log [list read_saif -scope $design $saif]
  if {![regexp {Annotated (\d+) pin activities} $saif_log -> annotated] || $annotated != $written} {
    check_error "$saif names $written pins, of which the layout has [expr {[info exists annotated] ? $annotated : 0}]"
  }

  # The tool's own groups, each internal, switching, leakage and total
  set power [sta::design_power $scene]
  if {[llength $power] != 24} {
    check_error "unread power result for $run"
  }
  puts $design_out [format "%s\t%.6e\t%.6e\t%.6e\t%.6e\t%.6e\t%.6e" $run [lindex $power 3] [lindex $power 7] \
    [lindex $power 11] [lindex $power 15] [lindex $power 19] [lindex $power 23]]

  foreach {name sta_inst} $instances {
    set cell_power [sta::instance_power $sta_inst $scene]
    if {[llength $cell_power] != 4} {
      check_error "unread power of $name for $run"
    }
    puts $power_out [format "%s\t%s\t%.6e\t%.6e\t%.6e" $run $name {*}[lrange $cell_power 0 2]]
  }
  puts "power $run: [expr {[llength $instances] / 2}] cells"
}
close $power_out
close $design_out
