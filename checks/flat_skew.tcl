# Clock arrival at every register of one clock in the flat segment, one corner
source checks/flat_load.tcl

if {$clocks ne "propagated"} {
  flat_error "skew needs propagated clocks, and CLOCKS is $clocks"
}
set clock $::env(CLOCK)
set partitions [dict values $partition_instances]

set table [open $reports/skew_$corner.tsv w]
puts $table "# corner $corner"
puts $table "# mode $mode"
puts $table "# clock $clock"
puts $table "# clocks $clocks"
puts $table "pin\tkind\tblock\tearly\tlate"

# Registers and macros by their clock pins; clock gates are part of the tree
set counted 0
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set kind register
  foreach pattern $::env(CLOCK_GATES) {
    if {[string match $pattern $master]} {
      set kind gate
    }
  }
  if {$kind eq "gate"} {
    continue
  }
  if {$master in $::env(MACROS)} {
    set kind macro
  }
  set name [get_full_name $pin]
  set block [lindex [split $name /] 0]
  if {$block ni [concat {*}$partitions]} {
    set block top
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $table "$name\t$kind\t$block\t$early\t$late"
  incr counted
}
puts $table "# seconds [expr {([clock milliseconds] - $flat_start) / 1000}]"
close $table
if {$counted == 0} {
  flat_error "no register of $clock"
}
puts "clock arrival at $counted pins of $clock written to $reports/skew_$corner.tsv"
