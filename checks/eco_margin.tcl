# Margin of the closed base for the ECO revision: signal nets whose slew passes
# the revision's limit, and hold endpoints that its added uncertainty would break
set ::clock_tree_built 1
source checks/open_design.tcl

# Port budgets count from the registers' mean clock arrival, so the constraints
# are read again once the clocks propagate over the extracted wires
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set slew_limit $::env(SLEW_LIMIT_PS)
set hold_added $::env(HOLD_ADDED_PS)
set report [open $::env(REPORT) w]
puts $report "# $design, $::env(MODE) mode at $corner, parasitics $parasitics"

if {$::env(SIDE) eq "slew"} {
  # Clock pins keep their own 70 ps limit from the constraints
  set_max_transition $slew_limit [current_design]
  tee -variable slew_log -quiet [list report_check_types -max_slew -violators]
  set nets [dict create]
  foreach {line pin} [regexp -inline -all -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $slew_log] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {[llength $net] != 1} {
      set net [get_nets -quiet -of_objects [get_ports -quiet $pin]]
    }
    if {[llength $net] != 1} {
      check_error "slew violator $pin has no net"
    }
    dict incr nets [get_full_name $net]
  }
  puts $report "nets over $slew_limit ps of slew: [dict size $nets]"
  foreach net [lsort [dict keys $nets]] {
    puts $report "  $net"
  }
  puts "eco margin: $design $::env(MODE) $corner [dict size $nets] nets over $slew_limit ps"
} else {
  set ends [find_timing_paths -path_delay min -slack_max $hold_added -group_path_count 1000000 -endpoint_path_count 1]
  puts $report "hold endpoints under $hold_added ps of slack: [llength $ends]"
  foreach path $ends {
    puts $report [format "  %8.2f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  puts "eco margin: $design $::env(MODE) $corner [llength $ends] hold endpoints under $hold_added ps"
}
close $report
