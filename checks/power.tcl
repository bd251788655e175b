# Standard-cell power of one level for each given activity
source checks/open_design.tcl

# Ports that the activity files leave out: the scan ports are held at 0
set_power_activity -input_ports [get_ports -quiet {scan_en scan_in*}] -density 0 -duty 0

set results [open $::env(RESULTS) w]
puts $results "activity\tstandard_cells_w\tsequential_w\tcombinational_w\tclock_w\tleakage_w\tmacro_w\tpins_annotated"
set report $::env(RESULTS).rpt
set handle [open $report w]
puts $handle "$design at $corner, parasitics $parasitics"
close $handle

foreach {run saif} $::env(ACTIVITIES) {
  if {![file exists $saif]} {
    check_error "no activity file $saif"
  }

  # Every pin that the file names must be found in the layout
  set handle [open $saif]
  set written [regexp -all -line {^\([^( ]+ \(T0 } [read $handle]]
  close $handle
  tee -variable saif_log [list read_saif -scope $design $saif]
  if {![regexp {Annotated (\d+) pin activities} $saif_log -> annotated] || $annotated != $written} {
    check_error "$saif names $written pins, of which the layout has [expr {[info exists annotated] ? $annotated : 0}]"
  }

  # Groups: total, sequential, combinational, clock, macro, pad; each internal, switching, leakage, total
  set power [sta::design_power [sta::cmd_scene]]
  if {[llength $power] != 24} {
    check_error "unread power result for $run"
  }
  set total [lindex $power 3]
  set leakage [lindex $power 2]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  set cells [expr {$total - $macro - $pad}]
  set cell_leakage [expr {$leakage - [lindex $power 18] - [lindex $power 22]}]
  puts $results [format "%s\t%.6e\t%.6e\t%.6e\t%.6e\t%.6e\t%.6e\t%d" $run $cells [lindex $power 7] [lindex $power 11] \
    [lindex $power 15] $cell_leakage $macro $annotated]
  puts [format "power %s: standard cells %.3f mW, macros %.3f mW" $run [expr {$cells * 1e3}] [expr {$macro * 1e3}]]

  set handle [open $report a]
  puts $handle "\n$run: $saif ($annotated pins annotated)"
  close $handle
  report_power >> $report
  report_activity_annotation >> $report
}
close $results
