# Automotive revision: the shift mode's setup, won back on the repaired layout
# The repair session times the functional mode. This session times the layout
# that it wrote in the shift mode, as sign-off does: the partitions' tied
# outputs free and the port budgets' reference register chosen on the extracted
# wires. Each clock and each endpoint near a clock's worst is brought back to its
# base figure by threshold swaps, which move nothing and need no routing.
source flow/load.tcl
source eco/recover.tcl

free_partition_constants
extract_both eco_shift
reread_constraints
set start_summary [timing_summary]
report_summary shift $start_summary

lassign [read_targets $::env(ECO_TARGETS) $start_summary] targets endpoint_targets
set swaps [open $out/eco.swapped.txt a]
set before [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]
recover_targets $targets $endpoint_targets $start_summary $swaps [mode_tiers shift]
close $swaps
set after [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]

set end_summary [timing_summary]
report_summary shift-final $end_summary
set lost 0
dict for {name figures} $start_summary {
  lassign $figures worst total
  lassign [dict get $end_summary $name] new_worst new_total
  if {$worst ne "none" && ([below_figure $new_worst $worst] || [below_figure $new_total $total])} {
    puts "eco: shift-mode setup of $name is worse than at the start of this session"
    incr lost
  }
}
report_short $targets $end_summary
if {$lost > 0} {
  puts "FLOW-ERROR: the shift-mode session lost setup on $lost clocks"
  exit 1
}
# The layout is written again only where a cell was swapped
if {$after ne $before} {
  report_stage_timing eco_shift
  write_stage eco
  puts "eco: shift-mode swaps written to the ECO's layout"
} else {
  puts "eco: no shift-mode swap, the ECO's layout stays as the repair session wrote it"
}
