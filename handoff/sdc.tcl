# Constraints of one mode as the timer reads them on the finished layout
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

write_sdc $::env(SDC_OUT)
