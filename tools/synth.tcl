# gatesyn script for one level at the SS corner; tools.mk sets the SYNTH_* variables

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# Libraries
# RVT comes first and sets the units (ps, fF). The macro's Liberty, in ns and pF, must come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Cells left to later steps
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set-reset flop) and latches are barred, because every
# register becomes a scan flop after the floorplan. Scan flops and clock gates are barred too: the flow
# swaps in the first, and only the gates that the RTL instantiates are wanted.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
set_dont_use {SDF* ICG*}

# Registers keep their names and polarity, for the sign-off netlist comparison and scan
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set read_args [list -top $top]
foreach param $::env(SYNTH_PARAMS) {
  lappend read_args -parameter $param
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend read_args -blackbox $box
}
read_rtl {*}$read_args {*}$::env(SYNTH_FILES)
link_design $top

# Instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_thread_count $::env(SYNTH_THREADS)

synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
write_netlist $out/$top.v

# SLVT share
# The requirements cap SLVT at 28% of standard cells at every level, so a netlist over it fails here.
set slvt_max 0.28
if {[info exists ::env(SYNTH_SLVT_MAX)]} {
  set slvt_max $::env(SYNTH_SLVT_MAX)
}
set total 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_* $ref]} {
    incr total
    if {[string match *_SL $ref]} {
      incr slvt
    }
  }
}
set share [expr {$total ? double($slvt) / $total : 0.0}]
set summary [format "standard cells %d, SLVT %d (%.1f%%, at most %.1f%%)" $total $slvt [expr {100 * $share}] [expr {100 * $slvt_max}]]
puts $summary
set report [open $out/vt_share.txt w]
puts $report $summary
close $report
if {$share > $slvt_max} {
  puts "SLVT share over its cap"
  exit 1
}
