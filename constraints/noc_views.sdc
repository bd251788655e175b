# Port budgets of the top for a clock whose registers all lie inside a partition
#
# Port budgets count from the mean clock arrival at the registers. Sign-off reads
# the segment flat and finds the memory partition's mc_clk registers, about
# 190 ps (SS) behind its mc_clk pin. The layout flow of the top holds each
# partition as a timing view, and sees no register of mc_clk at all: the budgets
# would then count from the clock's source, 190 ps early, and the flow would pad
# every mc_ input for hold that sign-off does not ask for (run 009: two delay
# cells, 120 ps at SS, in front of mc_wdata_ready).
#
# Where the level has no register of its own on the clock and the clock tree is
# built, the budget therefore counts from the partition's clock pin, moved by the
# mean insertion delay that the partition's views give that pin: midway between
# min_clock_tree_path and max_clock_tree_path, from the slow view for the maximum
# delays and from the fast one for the minimum delays. Everywhere else, sign-off
# included, this is noc_budget as it stands.

# {pin {max_ps min_ps}} for each partition pin of a clock, from the views that the flow reads
proc noc_view_insertion {clock} {
  if {![info exists ::env(BUILD)] || ![info exists ::env(SETTINGS)]} {
    return {}
  }
  set found {}
  foreach cell [get_cells -quiet *] {
    set master [get_property $cell ref_name]
    set pin [get_pins -quiet [get_full_name $cell]/$clock]
    set slow $::env(BUILD)/$master/${master}_ss.lib
    set fast $::env(BUILD)/$master/${master}_ff.lib
    if {[llength $pin] == 0 || ![file exists $slow] || ![file exists $fast]} {
      continue
    }
    set times {}
    foreach view [list $slow $fast] {
      set handle [open $view]
      set text [read $handle]
      close $handle
      set start [string first "pin(\"$clock\")" $text]
      if {$start < 0} {
        error "noc_view_insertion: no pin $clock in $view"
      }
      set values {}
      foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type;" $text $start]
        if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> value]} {
          error "noc_view_insertion: no $type on $clock in $view"
        }
        lappend values $value
      }
      lappend times [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
    lappend found $pin $times
  }
  return $found
}

proc noc_view_budget {clock patterns input_max input_min output_max output_min} {
  set outside [at_mean_arrival $clock]
  set views {}
  if {[lsearch -exact $outside -reference_pin] < 0 && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set views [noc_view_insertion $clock]
  }
  if {[llength $views] != 2} {
    noc_budget $clock $patterns $input_max $input_min $output_max $output_min
    return
  }
  lassign $views pin times
  lassign $times slow fast
  set outside [list -clock $clock -reference_pin $pin]
  set inputs [noc_ports $patterns input]
  set outputs [noc_ports $patterns output]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max [expr {$input_max + $slow}] $inputs
    set_input_delay {*}$outside -min [expr {$input_min + $fast}] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max [expr {$output_max - $slow}] $outputs
    set_output_delay {*}$outside -min [expr {$output_min - $fast}] $outputs
  }
  puts "noc_view_budget: $clock ports count from [get_full_name $pin] plus $slow ps (max) and $fast ps (min)"
}
