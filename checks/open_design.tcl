# Routed layout of one level with its libraries and parasitics at one corner

# A check may define its own, to report the failure on its line
if {[info commands check_error] eq ""} {
  proc check_error {message} {
    puts "CHECK-ERROR: $message"
    exit 1
  }
}

foreach name {PLATFORM_DIR CORNER DEF SDC SPEF PARTITION_LEFS PARTITION_LIBS THREADS} {
  if {![info exists ::env($name)]} {
    check_error "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
foreach path [concat $::env(DEF) $::env(SDC) $::env(SPEF) $::env(PARTITION_LEFS) $::env(PARTITION_LIBS)] {
  if {![file exists $path]} {
    check_error "no file $path"
  }
}

# Kit and partition views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}
foreach vt {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
foreach lib $::env(PARTITION_LIBS) {
  read_liberty $lib
}

read_def $::env(DEF)
set block [ord::get_db_block]
set design [$block getName]
read_sdc $::env(SDC)

# The platform's layer resistances also serve the power grid analysis, since the
# technology LEF has none
source $platform/setRC.tcl

# Parasitics: extracted for the final layout, estimated from placement before routing
if {$::env(SPEF) ne ""} {
  tee -variable spef_log [list read_spef $::env(SPEF)]
  set unmatched [regexp -all -line {^.*not found.*$} $spef_log]
  if {$unmatched > 0} {
    check_error "$unmatched names of $::env(SPEF) are not in the layout"
  }
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "parasitics: $parasitics"
