# Parasitics of a finished layout, one file a corner
source flow/load.tcl
extract_for_timing ${level}_ss

# The kit has one set of extraction rules, so the other corners' files hold this
# same extraction. Timing at each corner differs only through its cell libraries.
foreach other {TT FF} {
  write_spef $out/${level}_[string tolower $other].spef
}
