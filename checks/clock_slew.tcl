# Transition at every clock pin of one level against the clock limit

proc clock_slew_line {figure passed detail} {
  set shown [expr {$figure eq "" ? "-" : [format "%.2f ps" $figure]}]
  set line [format "%-12s %-18s %12s   limit %-12s %s" $::env(LEVEL) "clock transition" $shown \
    "<= $::env(LIMIT_PS) ps" [expr {$passed ? "PASS" : "FAIL"}]]
  if {$detail ne ""} {
    append line " ($detail)"
  }
  return $line
}
proc check_error {message} {
  set line [clock_slew_line "" 0 "could not run: $message"]
  puts $line
  set handle [open $::env(REPORT) w]
  puts $handle $line
  close $handle
  exit 1
}
foreach name {LEVEL LIMIT_PS REPORT} {
  if {![info exists ::env($name)]} {
    check_error "$name is not set"
  }
}
source checks/open_design.tcl
set_propagated_clock [all_clocks]
set limit $::env(LIMIT_PS)

# Pins: every load of a clock net, and the clock pin of every register, macro and partition
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
  if {[llength $sta_net] == 0} {
    check_error "clock net [$net getName] is not in the timing graph"
  }
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    if {[get_property $pin direction] eq "input"} {
      dict set pins [get_full_name $pin] $pin
    }
  }
}
foreach pin [all_registers -clock_pins] {
  dict set pins [get_full_name $pin] $pin
}
if {[dict size $pins] == 0} {
  check_error "no clock pin"
}

# Slowest edge at each pin
set slews {}
foreach {name pin} $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    check_error "no transition at $name"
  }
  lappend slews [list $slew $name]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lmap entry $slews {expr {[lindex $entry 0] > $limit ? 1 : [continue]}}]]
lassign [lindex $slews 0] worst worst_name
set line [clock_slew_line $worst [expr {$over == 0}] "$over of [dict size $pins] pins over, worst $worst_name"]
puts $line

set handle [open $::env(REPORT) w]
puts $handle $line
puts $handle "inputs: $::env(DEF), $::env(SDC), $parasitics, corner $corner"
puts $handle "pins: loads of the clock nets, and the clock pins of registers, macros and partitions"
foreach entry [lrange $slews 0 19] {
  puts $handle [format "%8.2f ps  %s" {*}$entry]
}
close $handle
exit [expr {$over == 0 ? 0 : 1}]
