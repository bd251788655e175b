# Routed abstract of a partition for the top: LEF, and the timing view of one corner
source flow/load.tcl

if {$::env(ABSTRACT_STAGE) eq "finish"} {
  extract_for_timing abstract_$corner
} else {
  estimate_parasitics -placement
}
set name [string tolower $corner]
write_timing_model -library_name ${level}_$name $out/${level}_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Outputs tied inside the partition have no arcs in the timing view, so the top
# holds them at their value. Traced through port buffers to the tie cell.
if {$corner eq "SS"} {
  set handle [open $out/$level.constants.tsv w]
  puts $handle "#port\tvalue"
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master_name [[$driver getMaster] getName]
      if {[string match TIEHI* $master_name] || [string match TIELO* $master_name]} {
        puts $handle "[$bterm getName]\t[expr {[string match TIEHI* $master_name] ? 1 : 0}]"
        break
      }
      if {![string match BUF* $master_name]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  close $handle
}

# Clock latency inside the partition, from each clock port to its registers at
# the slow corner, for the top's clock lift: a register's arrival in the whole
# segment is the arrival at the partition's pin plus this.
if {$corner eq "SS"} {
  set handle [open $out/$level.latency.tsv w]
  puts $handle "#clock\tregisters\tearliest\tlatest"
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] > 0} {
      puts $handle [format "%s\t%d\t%.2f\t%.2f" [get_name $clock] [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  close $handle
}
