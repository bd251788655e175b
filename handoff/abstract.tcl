# Timing view of the top for one corner, and with the slow corner its LEF
source flow/load.tcl
read_spef $::env(SPEF)

set name [string tolower $corner]
write_timing_model -library_name ${level}_$name $out/${level}_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
