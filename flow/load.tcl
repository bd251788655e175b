# Libraries, settings and the design as the previous stage left it

set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(THREADS)

# Stages from the clock tree on repair setup at the slow corner and hold at the
# fast one in one session. Views are still written one corner a session.
set stages_after_tree {global_route detail_route eco finish}
set corners $corner
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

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
foreach lib_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt $vt_flavors {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${lib_corner}_nldm_2*.lib*]] {
      read_liberty {*}$corner_option $lib
    }
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_64x64.lib
  foreach partition $partitions {
    read_liberty {*}$corner_option $::env(BUILD)/$partition/${partition}_[string tolower $lib_corner].lib
  }
}

if {$::env(STAGE) eq "floorplan"} {
  read_verilog $::env(NETLIST)
  link_design $level
}

# Constraints: a command that matches nothing stops the run. Behind the tree,
# port budgets count from the registers' mean clock arrival.
if {$::env(STAGE) in $stages_after_tree || ($::env(STAGE) eq "abstract" && $::env(ABSTRACT_STAGE) eq "finish")} {
  set ::clock_tree_built 1
}
tee -variable sdc_log [list read_sdc $::env(SDC)]
set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $sdc_log]
if {$unmatched > 0} {
  puts "FLOW-ERROR: constraints in $::env(SDC) match nothing ($unmatched warnings)"
  exit 1
}
source $platform/setRC.tcl
set_dont_use [dict get $settings dont_use]
# Delay cells serve hold repair alone, behind the tree
# With hold_cells_apart they are free only while hold is repaired: the slew and
# setup repairs otherwise take a weak delay cell for a buffer on a long wire.
set hold_cells_apart [expr {[dict exists $settings hold_cells_apart] && [dict get $settings hold_cells_apart]}]
proc hold_cells_free {free} {
  global settings hold_cells_apart
  if {$hold_cells_apart} {
    if {$free} {
      unset_dont_use [dict get $settings hold_cells]
    } else {
      set_dont_use [dict get $settings hold_cells]
    }
  }
}
proc repair_hold {args} {
  hold_cells_free 1
  repair_timing -hold {*}$args
  hold_cells_free 0
}
if {[dict exists $settings hold_cells] && ($::env(STAGE) in $stages_after_tree || $::env(STAGE) eq "clock_tree") && !$hold_cells_apart} {
  unset_dont_use [dict get $settings hold_cells]
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Hooks of the layout tool, where the tool include names a file of them
proc flow_hook {name args} {
  if {[info commands ::hook_$name] ne ""} {
    ::hook_$name {*}$args
  }
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
flow_hook after_constraints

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

# Extracted wires for timing, through a SPEF, which any timer reads
proc extract_for_timing {name} {
  global out platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
}

# Cells that a step adds, by name, for the hold-buffer count
proc cell_names {} {
  lmap inst [[ord::get_db_block] getInsts] {$inst getName}
}
proc write_new_cells {before file} {
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set handle [open $file w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      puts $handle [$inst getName]
      incr count
    }
  }
  close $handle
  return $count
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
  estimate_parasitics -placement
  report_stage_timing $name
}

# Setup and hold of each clock on the parasitics at hand
proc report_stage_timing {name} {
  global out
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
  if {[info exists ::clock_tree_built]} {
    tee -variable hold_log -quiet {report_worst_slack -min}
    puts "worst hold slack: [lindex $hold_log end]"
    report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -violators >> $report
    report_clock_skew >> $report
  }
}
