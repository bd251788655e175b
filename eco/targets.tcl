# Setup targets of the automotive revision, from the routed base as the ECO times
# it: each clock's worst and total slack, and every endpoint within a window of
# the worst. The top is timed against the base's partition views, so that its
# ECO sees what the partitions' ECOs cost the paths that cross into them.
source flow/load.tcl
source eco/recover.tcl

# The mode's targets: the functional mode's for the repair session, the shift
# mode's for the session that times the repaired layout in that mode
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]

set window [dict get $settings eco_setup_window]
extract_signoff_like eco_targets
foreach corner_name $corners {
  read_spef -corner $corner_name $out/eco_targets.spef
}
# In the shift mode the worst paths are ports' paths, so the shift-mode session
# reads the partitions' outputs and the port budgets as sign-off does; the
# functional targets are timed as the repair session times its layout
if {$mode ne "func"} {
  free_partition_constants
  reread_constraints
}

set handle [open $out/[expr {$mode eq "func" ? "eco.targets.tsv" : "eco.targets.$mode.tsv"}] w]
puts $handle "#kind\tclock\tname\tslack_ps\ttotal_ps"
set endpoints 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  foreach path [find_timing_paths -path_delay max -path_group $name -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $handle "clock\t$name\t$name\t$worst\t$total"
  foreach path [find_timing_paths -path_delay max -path_group $name -slack_max [expr {$worst + $window}] \
      -group_path_count 100000 -endpoint_path_count 1] {
    puts $handle "endpoint\t$name\t[get_full_name [get_property $path endpoint]]\t[get_property $path slack]\t"
    incr endpoints
  }
}
close $handle
puts "targets: $mode mode, [llength [all_clocks]] clocks, $endpoints endpoints within $window ps of their clock's worst"
