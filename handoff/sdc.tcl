# Constraints of one mode as the timer reads them on the finished layout, written
# out whole, or read back from that file
set platform $::env(PLATFORM_DIR)
read_db $::env(INPUT_DB)

# Slow corner views, the partitions' among them
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
foreach partition $::env(PARTITIONS) {
  read_liberty $::env(BUILD)/$partition/${partition}_ss.lib
}
read_spef $::env(SPEF)

# Port budgets count from the registers' mean clock arrival once the tree is built
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(SDC)]
set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $sdc_log]
if {$unmatched > 0} {
  puts "HANDOFF-ERROR: constraints in $::env(SDC) match nothing ($unmatched warnings)"
  exit 1
}

# Slack over every register input and output port, to compare a written file
# with the constraints that it came from
if {[info exists ::env(FIGURES_OUT)]} {
  set timed 0
  set untimed 0
  set setup_sum 0.0
  set hold_sum 0.0
  set setup_worst 1e30
  set hold_worst 1e30
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" || $hold eq "INF" || $setup > 1e20 || $hold > 1e20} {
      incr untimed
      continue
    }
    incr timed
    set setup_sum [expr {$setup_sum + $setup}]
    set hold_sum [expr {$hold_sum + $hold}]
    set setup_worst [expr {min($setup_worst, $setup)}]
    set hold_worst [expr {min($hold_worst, $hold)}]
  }
  set handle [open $::env(FIGURES_OUT) w]
  foreach clock [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_clocks]] {
    puts $handle "clock [get_name $clock] period [get_property $clock period]"
  }
  puts $handle "endpoints timed $timed untimed $untimed"
  puts $handle "setup worst [format %.4f $setup_worst] sum [format %.3f $setup_sum]"
  puts $handle "hold worst [format %.4f $hold_worst] sum [format %.3f $hold_sum]"
  close $handle
}

if {[info exists ::env(SDC_OUT)]} {
  write_sdc $::env(SDC_OUT)
}
