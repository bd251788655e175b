# Extraction of a routed layout in OpenROAD, as sign-off extracts it
#
# The layout tool's own extraction, with the same rules file, gave the routed top
# a different capacitance on most nets than sign-off's (the median net 12% more,
# clock nets from half to 1.25 times as much), and sign-off read hold up to 7.8 ps
# worse than the layout tool did. OpenROAD's extraction of the same DEF gives
# sign-off's figures net for net. Via resistances are the kit's, from the
# platform's RC settings (in kilohms there), since the technology LEF has none.
#
# Environment: EXTRACT_LEFS (the LEFs in order), EXTRACT_DEF, EXTRACT_SPEF,
# PLATFORM_DIR, THREADS.

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set handle [open $platform/setRC.tcl]
set rc_settings [read $handle]
close $handle
set vias 0
foreach line [split $rc_settings \n] {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
    continue
  }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    puts "EXTRACT-ERROR: via layer $name of $platform/setRC.tcl is not in the technology"
    exit 1
  }
  $layer setResistance [expr {$kohms * 1000.0}]
  incr vias
}
if {$vias == 0} {
  puts "EXTRACT-ERROR: no via resistance in $platform/setRC.tcl"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) written, $vias via layers at the kit's resistance"
