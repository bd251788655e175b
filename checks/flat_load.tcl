# The segment linked flat from every level's netlist and parasitics, at one corner and in one mode

set flat_start [clock milliseconds]
set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(REPORTS)
set clocks $::env(CLOCKS)
set_thread_count $::env(THREADS)

proc flat_error {message} {
  puts "FLAT-ERROR: $message"
  exit 1
}

foreach name [list $::env(SDC) $::env(TOP_SPEF) {*}$::env(NETLISTS)] {
  if {![file readable $name]} {
    flat_error "missing file $name"
  }
}
if {$clocks ni {propagated ideal}} {
  flat_error "CLOCKS is $clocks, not propagated or ideal"
}
file mkdir $reports

# Liberty of the one corner
# The register file has a typical view only, so it is read at every corner and
# the constraints derate it.
set cell_groups {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  foreach {group date} $cell_groups {
    set found [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      flat_error "corner $corner not loaded: no single $group $vt library in $::env(LIB_DIR)"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $::env(LIB_DIR)/fakeregfile_64x64.lib
foreach library [get_libs *] {
  set library_name [get_name $library]
  if {![string match *_${corner}_* $library_name] && $library_name ne "fakeregfile_64x64"} {
    flat_error "library $library_name is not of corner $corner"
  }
}

# Netlists
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
tee -variable link_log [list link_design $::env(TOP)]
if {[regexp -nocase {black box|not found|unresolved} $link_log]} {
  flat_error "link of $::env(TOP) is incomplete"
}

# Partitions by query, against the instances expected of them
set partition_instances [dict create]
foreach partition $::env(PARTITIONS) {
  set found [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
  set expected [lsort $::env(INSTANCES_$partition)]
  if {$found ne $expected} {
    flat_error "instances of $partition are {$found}, expected {$expected}"
  }
  foreach instance $found {
    if {![get_property [get_cells $instance] is_hierarchical]} {
      flat_error "$instance is not linked to a netlist of $partition"
    }
  }
  dict set partition_instances $partition $found
}

# Every leaf cell has a timing view, apart from physical cells
set physical 0
set unlinked {}
set leaf_cells [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  dict incr leaf_cells [lindex [split [get_full_name $cell] /] 0]
  if {[get_property $cell liberty_cell] ne ""} {
    continue
  }
  set master [get_property $cell ref_name]
  set is_physical 0
  foreach pattern $::env(PHYSICAL_CELLS) {
    if {[string match $pattern $master]} {
      set is_physical 1
    }
  }
  if {$is_physical} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $cell] ($master)"
  }
}
if {[llength $unlinked]} {
  flat_error "[llength $unlinked] instances have no timing view, first [lindex $unlinked 0]"
}
dict for {partition instances} $partition_instances {
  foreach instance $instances {
    if {![dict exists $leaf_cells $instance]} {
      flat_error "$instance holds no cells"
    }
    puts "$instance: [dict get $leaf_cells $instance] cells"
  }
}
puts "linked $::env(TOP): [llength [get_cells -hierarchical *]] instances, $physical physical cells without timing"

# Parasitics: the top's own, then one copy of each partition's per instance
proc read_parasitics {spef design args} {
  if {![file readable $spef]} {
    flat_error "missing file $spef"
  }
  set handle [open $spef]
  set head [read $handle 4096]
  close $handle
  if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> found]} {
    flat_error "$spef has no *DESIGN line"
  }
  if {$found ne $design} {
    flat_error "$spef describes $found, not $design"
  }
  if {[catch {tee -variable spef_log [list read_spef {*}$args $spef]} message]} {
    flat_error "$spef $args: $message"
  }
  # A net or pin that the netlist lacks is only a warning to the reader
  if {[regexp -line {^.*(WARNING|ERROR).*$} $spef_log line]} {
    flat_error "$spef $args: $line"
  }
}

read_parasitics $::env(TOP_SPEF) $::env(TOP)
foreach partition $::env(PARTITIONS) {
  foreach instance [dict get $partition_instances $partition] {
    read_parasitics $::env(SPEF_$partition) $partition -path $instance
  }
}

# Drivers without parasitics
# Tie cells and outputs that drive nothing (unused macro read data, adder
# carries) have no wire to extract, so only other drivers count.
# The annotation report names at most 1,000 drivers, so every leaf output pin and
# input port is asked in turn, and the drivers found must match the report's count.
tee -variable annotation -quiet [list report_parasitic_annotation]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  flat_error "no parasitic annotation summary"
}
if {$partial_count > 0} {
  flat_error "$partial_count drivers are partly annotated"
}
set scene [sta::cmd_scene]
set drivers [get_pins -hierarchical -quiet -filter "direction == output" *]
foreach port [get_ports -quiet -filter "direction == input" *] {
  lappend drivers [sta::get_port_pin $port]
}
set read 0
set bare {}
set excused 0
foreach pin $drivers {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  incr read
  if {[sta::parasitics_annotated $pin $scene]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  set cell [get_cells -quiet -of_objects $pin]
  set master [expr {[llength $cell] ? [get_property $cell ref_name] : ""}]
  if {[string match TIE* $master] || $loads == 0} {
    incr excused
  } else {
    lappend bare [get_full_name $pin]
  }
}
if {$excused + [llength $bare] != $unannotated_count} {
  flat_error "found [expr {$excused + [llength $bare]}] unannotated drivers among $read, the report counts $unannotated_count"
}
if {[llength $bare]} {
  flat_error "[llength $bare] driven nets have no parasitics, first [lindex $bare 0]"
}
puts "parasitics: $excused tie or unloaded drivers without a wire among $read, none other"

# Constraints: a line that matches nothing or fails stops the check
set ::env(SCAN_EN_FREE) 0
set ::env(NOC_VIEWS) 0
# The sign-off's SDC procedures refer the port budgets to the mean register
# clock arrival only once they are told that the tree is built, as each level's
# own sign-off times them.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
if {[catch {tee -variable sdc_log [list read_sdc $::env(SDC)]} message]} {
  flat_error "$::env(SDC): $message"
}
set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $sdc_log]
if {$unmatched > 0} {
  flat_error "$::env(SDC): $unmatched constraints match nothing"
}

# Clock crossings of the partitions
# The top's own logic has no path between clocks, so its files hold no crossing
# bounds. Flat, the crossings inside the partitions would be timed as
# synchronous paths, so we take the clock groups and crossing bounds from each
# partition's file of the same mode.
# A file that sources another by a plain path (as the ECO's files source the
# base's) is read with it, so its crossings are found there.
proc sdc_text {path {seen {}}} {
  if {![file readable $path]} {
    flat_error "missing file $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  lappend seen [file normalize $path]
  foreach {line sourced} [regexp -all -inline -line {^[ \t]*source[ \t]+([^ \t\[\]$;]+)[ \t]*$} $text] {
    if {[file normalize $sourced] ni $seen} {
      append text \n [sdc_text $sourced $seen]
    }
  }
  return $text
}

foreach partition $::env(PARTITIONS) {
  set partition_sdc $::env(SDC_$partition)
  set crossings [regexp -all -inline -line {^[ \t]*noc_(?:clock_groups|crossing)[ \t].*$} [sdc_text $partition_sdc]]
  if {![llength $crossings]} {
    flat_error "$partition_sdc has no clock groups or crossings"
  }
  foreach line $crossings {
    if {[catch {tee -variable crossing_log [list eval $line]} message]} {
      flat_error "$partition_sdc: $line: $message"
    }
    if {[regexp {not found|does nothing|matches nothing} $crossing_log]} {
      flat_error "$partition_sdc: $line matches nothing"
    }
    puts "from $partition_sdc: $line"
  }
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "constraints $::env(SDC), mode $mode, corner $corner, clocks $clocks"
