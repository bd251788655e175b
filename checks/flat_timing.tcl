# Setup and hold of the flat segment, one corner and mode
source checks/flat_load.tcl

set figures [open $reports/timing_${mode}_${corner}.figures w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "clocks $clocks"

foreach side $::env(SIDES) {
  set delay [dict get {setup max hold min} $side]
  set report $reports/timing_${mode}_${corner}_$side.rpt

  tee -variable slack_log -quiet [list report_worst_slack -$delay -digits 2]
  tee -variable tns_log -quiet [list report_tns -$delay -digits 2]
  if {![regexp {worst slack \S+ (\S+)} $slack_log -> wns] || ![regexp {tns \S+ (\S+)} $tns_log -> tns]} {
    flat_error "no $side slack at $corner"
  }

  # Failing endpoints, each counted once over the path groups
  set failing [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0] {
    dict set failing [get_full_name [get_property $path endpoint]] 1
  }
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    flat_error "no timed $side path at $corner"
  }

  puts $figures "$side wns $wns"
  puts $figures "$side tns $tns"
  puts $figures "$side failing [dict size $failing]"
  puts $figures "$side start [get_full_name [get_property $worst startpoint]]"
  puts $figures "$side end [get_full_name [get_property $worst endpoint]]"
  puts $figures "$side report $report"

  report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 2 > $report
  report_checks -path_delay $delay -format end -group_path_count 30 -sort_by_slack -digits 2 >> $report
}
puts $figures "seconds [expr {([clock milliseconds] - $flat_start) / 1000}]"
close $figures
puts "flat timing of $mode at $corner written to $reports"
