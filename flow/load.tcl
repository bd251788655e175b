# Libraries, settings and the design as the previous stage left it

set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(THREADS)

# Settings
set settings [dict create]
set handle [open $::env(SETTINGS)]
foreach line [split [read $handle] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {[regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $handle
set partitions [expr {[dict exists $settings partitions] ? [dict get $settings partitions] : {}}]

# Kit views
set vt_flavors {R L SL}
if {$::env(STAGE) eq "floorplan"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  foreach partition $partitions {
    read_lef $::env(BUILD)/$partition/$partition.lef
  }
} else {
  read_db $::env(INPUT_DB)
}
foreach vt $vt_flavors {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
foreach partition $partitions {
  read_liberty $::env(BUILD)/$partition/${partition}_[string tolower $corner].lib
}

if {$::env(STAGE) eq "floorplan"} {
  read_verilog $::env(NETLIST)
  link_design $level
}

# Constraints: a command that matches nothing stops the run
tee -variable sdc_log [list read_sdc $::env(SDC)]
set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $sdc_log]
if {$unmatched > 0} {
  puts "FLOW-ERROR: constraints in $::env(SDC) match nothing ($unmatched warnings)"
  exit 1
}
source $platform/setRC.tcl
set_dont_use [dict get $settings dont_use]

# Partition outputs that are tied inside hold their value at the top
foreach partition $partitions {
  set handle [open $::env(BUILD)/$partition/$partition.constants.tsv]
  set constants [lrange [split [string trim [read $handle]] \n] 1 end]
  close $handle
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    foreach line $constants {
      lassign [split $line \t] port value
      set_case_analysis $value [get_pins "[$inst getName]/[string map {[ \\[ ] \\]} $port]"]
    }
  }
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
}

# Root clock port of a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} {
        set next $pin
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Every supply pin on its net
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$pin getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    puts "FLOW-ERROR: $open supply pins are not connected"
    exit 1
  }
}

# Setup at the slow corner after placement
proc report_placed_timing {name} {
  global out
  estimate_parasitics -placement
  set report $out/$name.timing.rpt
  report_worst_slack -max > $report
  report_tns >> $report
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    tee -variable path_log -quiet [list report_checks -path_delay max -path_group $clock_name -format end -group_path_count 1]
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $path_log -> slack]} {
      puts "worst slack $clock_name: $slack"
    }
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay max -format end -group_path_count 50 >> $report
  report_worst_slack -max
  report_tns
}
