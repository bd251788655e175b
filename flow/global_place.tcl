# Global placement, timing driven
source flow/load.tcl

# Edge channel fences of the top: the link pipeline and configuration ingress of
# each edge, with the cells on that edge's link ports. Only the edge channels are
# fenced, because the placer keeps every other cell out of a fence.
if {[dict exists $settings channel_fences]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set channel [ord::microns_to_dbu [dict get $settings channel_width]]
  foreach entry [dict get $settings channel_fences] {
    lassign [split $entry :] prefix side
    if {$side eq "west"} {
      set box [list [$die xMin] [$die yMin] [expr {[$die xMin] + $channel}] [$die yMax]]
    } else {
      set box [list [expr {[$die xMax] - $channel}] [$die yMin] [$die xMax] [$die yMax]]
    }
    set region [odb::dbRegion_create $block $prefix]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $prefix]
    set members {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend members $inst
      }
    }
    foreach bterm [$block getBTerms] {
      if {[string match ${side}_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
          if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend members [$iterm getInst]
          }
        }
      }
    }
    foreach inst [lsort -unique $members] {
      $group addInst $inst
    }
    puts "fences: [llength [lsort -unique $members]] cells of $prefix* and the $side ports in the $side channel"
  }
}

global_placement -timing_driven -density [dict get $settings place_density]
check_supplies

# Unconstrained endpoints. Scan inputs are left out, because stitching connects
# them next. So are the input pins of placed partitions, whose timing views end
# the arcs of straps and reset pins without a check: those are timed inside.
set partition_pins {}
foreach partition $partitions {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $partition" *]] {
    lappend partition_pins [get_full_name $pin]
  }
}
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
set gaps {}
foreach line [split $setup_log \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "*/SI" $line] || [string match "Warning*" $line] || $line in $partition_pins} {
    continue
  }
  lappend gaps $line
}
if {[llength $gaps] > 0} {
  puts [join [lrange $gaps 0 19] \n]
  puts "FLOW-ERROR: [llength $gaps] endpoints or clock pins are not constrained, such as [lindex $gaps 0]"
  exit 1
}

report_placed_timing global_place
write_stage global_place
