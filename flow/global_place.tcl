# Global placement, timing driven
source flow/load.tcl

source flow/fences.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
if {[dict exists $settings channel_width]} {
  set channel [ord::microns_to_dbu [dict get $settings channel_width]]
}

# Edge channel fences of the top: the link pipeline and configuration ingress of
# each edge, with the cells on that edge's link ports
if {[dict exists $settings channel_fences]} {
  foreach entry [dict get $settings channel_fences] {
    lassign [split $entry :] prefix side
    if {$side eq "west"} {
      set box [list [$die xMin] [$die yMin] [expr {[$die xMin] + $channel}] [$die yMax]]
    } else {
      set box [list [expr {[$die xMax] - $channel}] [$die yMin] [$die xMax] [$die yMax]]
    }
    set members [cells_named $prefix]
    foreach bterm [$block getBTerms] {
      if {[string match ${side}_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
          if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend members [$iterm getInst]
          }
        }
      }
    }
    set members [lsort -unique $members]
    fence_cells $prefix $box $members
    puts "fences: [llength $members] cells of $prefix* and the $side ports in the $side channel"
  }
}

# Half-way stages of the runs between an edge and the middle of the die. Wire
# length alone leaves such a stage anywhere between its two ends, and the timing
# estimate at this stage is too hopeful about a 400 um wire to pull it away from
# the middle. Each is held to a short stretch of its channel a quarter of the die
# in from its edge, so that both of its wires are about 200 um long.
if {[dict exists $settings half_way_stages]} {
  set length [ord::microns_to_dbu [dict get $settings half_way_length]]
  set quarter [expr {([$die xMax] - [$die xMin]) / 4}]
  set stretches {}
  foreach entry [dict get $settings half_way_stages] {
    lassign [split $entry :@] prefix channel_side edge

    # Two fences on one stretch stop legalization, so each stretch takes one stage
    if {"$channel_side $edge" in $stretches} {
      puts "FLOW-ERROR: two half-way stages on the $channel_side channel at the $edge quarter"
      exit 1
    }
    lappend stretches "$channel_side $edge"

    if {$edge eq "west"} {
      set centre [expr {[$die xMin] + $quarter}]
    } else {
      set centre [expr {[$die xMax] - $quarter}]
    }
    if {$channel_side eq "north"} {
      set low [expr {[$die yMax] - $channel}]
    } else {
      set low [$die yMin]
    }
    set box [list [expr {$centre - $length / 2}] $low [expr {$centre + $length / 2}] [expr {$low + $channel}]]
    set members [cells_named $prefix]
    fence_cells $prefix $box $members
    puts [format "fences: %d cells of %s* in the %s channel at x %.1f um" \
      [llength $members] $prefix $channel_side [ord::dbu_to_microns $centre]]
  }
}

join_fences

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
