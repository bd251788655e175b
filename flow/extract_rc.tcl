# Timing on wires extracted as sign-off extracts them, for the routed stages of the
# base flow and the automotive ECO

# Extraction as sign-off extracts: the layout as a DEF, extracted by OpenROAD
# (flow/extract.tcl, which says why, run by EXTRACT_COMMAND), and the SPEF read back
proc extract_signoff_like {name} {
  global out platform vt_flavors partitions
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_flavors {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $platform/lef/fakeregfile_64x64.lef
  foreach partition $partitions {
    lappend lefs $::env(BUILD)/$partition/$partition.lef
  }
  write_def $out/$name.extract.def
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $out/$name.extract.def
  set ::env(EXTRACT_SPEF) $out/$name.spef
  if {[catch {exec {*}$::env(EXTRACT_COMMAND) flow/extract.tcl > $out/$name.extract.log 2>@1} message]} {
    puts "FLOW-ERROR: extraction of $name failed: $message"
    exit 1
  }
  set handle [open $out/$name.extract.log]
  set log [read $handle]
  close $handle
  if {![regexp {extract: .* written} $log] || [regexp {EXTRACT-ERROR|\[ERROR} $log]} {
    puts "FLOW-ERROR: extraction of $name did not finish, see $out/$name.extract.log"
    exit 1
  }
  file delete $out/$name.extract.def
  puts "extract: $name extracted as sign-off extracts"
}

# Extracted wires at both corners
# One SPEF read without a corner annotates only the first one, and hold at the
# fast corner then reads several picoseconds off the sign-off figure.
proc extract_both {name} {
  global out platform corners
  extract_signoff_like $name
  if {[llength $corners] > 1} {
    foreach corner_name $corners {
      read_spef -corner $corner_name $out/$name.spef
    }
  } else {
    read_spef $out/$name.spef
  }
}

# The constraints read again on the extracted wires: port budgets count from the
# register nearest the mean clock arrival, which sign-off chooses on its own
# extraction. A command that matches nothing stops the run.
proc reread_constraints {} {
  tee -variable sdc_log -quiet [list read_sdc $::env(SDC)]
  set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $sdc_log]
  if {$unmatched > 0} {
    puts "FLOW-ERROR: constraints in $::env(SDC) match nothing ($unmatched warnings)"
    exit 1
  }
  set_propagated_clock [all_clocks]
}
