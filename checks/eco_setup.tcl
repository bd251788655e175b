# Setup worst and total slack of one layout in one mode, by capturing clock
set session_start [clock milliseconds]
foreach name {MODE LAYOUT RESULTS} {
  if {![info exists ::env($name)]} {
    puts "CHECK-ERROR: $name is not set"
    exit 1
  }
}
set ::env(SCAN_EN_FREE) 0
set ::env(NOC_VIEWS) 0
set ::clock_tree_built 1
source checks/open_design.tcl

# Port budgets count from the registers' mean clock arrival, so the constraints
# are read again once the clocks propagate over the extracted wires
set_propagated_clock [all_clocks]
tee -variable sdc_log [list read_sdc $::env(SDC)]
set_propagated_clock [all_clocks]
set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $sdc_log]
if {$unmatched > 0} {
  check_error "$::env(SDC): $unmatched constraints match nothing"
}

set rows {}
tee -variable slack_log -quiet [list report_worst_slack -max -digits 2]
tee -variable tns_log -quiet [list report_tns -max -digits 2]
if {![regexp {worst slack \S+ (\S+)} $slack_log -> wns] || ![regexp {tns \S+ (\S+)} $tns_log -> tns]} {
  check_error "no setup slack"
}
set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 0]]
lappend rows [list all $wns $tns $failing]

# Each endpoint counts once in its clock's total, with its worst path to that clock.
# A search frees the paths of the one before, so each path is read at once.
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set worst [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    check_error "no setup path to $clock"
  }
  set worst_slack [get_property $worst slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  lappend rows [list $clock [format %.2f $worst_slack] [format %.2f $total] $failing]
}

set handle [open $::env(RESULTS) w]
foreach row $rows {
  puts $handle [join [list $::env(LAYOUT) $::env(MODE) {*}$row] \t]
}
puts $handle "# $design $::env(LAYOUT) $::env(MODE) at $corner, parasitics $parasitics, [expr {([clock milliseconds] - $session_start) / 1000}] s"
close $handle
puts "setup of $design ($::env(LAYOUT), $::env(MODE)) written to $::env(RESULTS)"
