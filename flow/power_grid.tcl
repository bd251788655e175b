# Taps and the power grid
source flow/load.tcl

set halo [dict get $settings macro_row_halo]
tapcell -distance [dict get $settings tap_distance] \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set rail [dict get $settings rail_width]
set pitch [dict get $settings strap_pitch]
define_pdn_grid -name core -pins [dict get $settings supply_pin_layer]
add_pdn_stripe -grid core -layer M1 -width $rail -followpins
add_pdn_stripe -grid core -layer M2 -width $rail -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $settings strap_width_m5] -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

if {[dict exists $settings partitions]} {
  # Top: M6 straps in the channels, and M7 straps over the partitions that join
  # their M6 supply pins. Vias up to M7 keep a cut pitch of 0.34 by 0.08 um,
  # because pdngen's default arrays break the kit's V6 spacing. The channel
  # straps stop a halo short of each partition: ending at its edge, they met
  # its M6 signal pins at the same height and shorted them.
  set top_pitch [dict get $settings top_strap_pitch]
  set halo [dict get $settings partition_grid_halo]
  add_pdn_stripe -grid core -layer M6 -width [dict get $settings strap_width_m6] -pitch $pitch -offset [expr {$pitch / 2}]
  add_pdn_stripe -grid core -layer M7 -width [dict get $settings strap_width_m7] -pitch $top_pitch -offset [expr {$top_pitch / 2}]
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

  # A pair of M5 straps by each end of the die. Cells in the west channel sat
  # up to 10.5 um of rail from a VDD strap, and in the east 6.4 um from a VSS
  # one, and read the segment's worst drop
  set edge [dict get $settings edge_strap_offset]
  set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
  foreach {offset first} [list $edge POWER [expr {$core_width - $edge - 0.6}] GROUND] {
    add_pdn_stripe -grid core -layer M5 -width [dict get $settings strap_width_m5] -pitch 1.2 -offset $offset \
      -number_of_straps 1 -starts_with $first
  }

  # Channels between two partitions: their rails run only across the channel, and
  # the core straps leave one strap of each net in it, up to 9.4 um of rail from
  # the channel's far end. A clock buffer at such an end read the top's worst
  # drop, 1.81% on VSS (run 021). Where a net's nearest core strap lies more than
  # channel_strap_reach um from an end of a channel, a strap of that net goes
  # channel_strap_inset um inside that end. pdngen starts the core straps with the
  # ground net, at the offset, and the power net half a pitch after it.
  set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  set reach [dict get $settings channel_strap_reach]
  set inset [dict get $settings channel_strap_inset]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  set spans [lsort -real -index 0 $spans]
  set strap_width [dict get $settings strap_width_m5]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set channel_left [lindex $spans [expr {$index - 1}] 1]
    set channel_right [lindex $spans $index 0]
    # Core straps in the channel, each net's as {x net}
    set straps {}
    foreach {net first} [list VSS [expr {$core_x + $pitch / 2}] VDD [expr {$core_x + $pitch}]] {
      for {set x $first} {$x <= $channel_right} {set x [expr {$x + $pitch}]} {
        if {$x >= $channel_left} {
          lappend straps [list $x $net]
        }
      }
    }
    set added {}
    foreach net {VSS VDD} {
      set own [lmap strap $straps {expr {[lindex $strap 1] eq $net ? [lindex $strap 0] : [continue]}}]
      foreach {end step} [list $channel_left 1 $channel_right -1] {
        set distance 1e9
        foreach x $own {
          set distance [expr {min($distance, abs($x - $end))}]
        }
        if {$distance <= $reach} {
          continue
        }
        # inset from the end, and a further 0.6 um inward while another strap
        # stands within 0.6 um
        set strap_x [expr {$step > 0 ? $end + $inset : $end - $inset - $strap_width}]
        set taken [concat [lmap strap $straps {lindex $strap 0}] $added]
        while {[llength [lmap x $taken {expr {abs($x - $strap_x) < 0.6 ? $x : [continue]}}]] > 0} {
          set strap_x [expr {$strap_x + 0.6 * $step}]
        }
        lappend added $strap_x
        add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch 1.2 \
          -offset [expr {$strap_x - $core_x}] -number_of_straps 1 -nets $net
        puts [format "power: %s strap at %.3f um in the channel %.3f to %.3f, where the nearest was %.1f um from its end" \
          $net $strap_x $channel_left $channel_right $distance]
      }
    }
  }

  define_pdn_grid -macro -default -name partitions -halo [list $halo $halo] -grid_over_boundary
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
} else {
  # Partition: M6 straps carry the supply pins, and M5 stripes cross the
  # macros' M4 rails
  add_pdn_stripe -grid core -layer M6 -width [dict get $settings strap_width_m6] -pitch $pitch -offset [expr {$pitch / 2}]
  add_pdn_connect -grid core -layers {M5 M6}

  # A macro turned to R270 has its M4 rails north to south, along the M5
  # stripes, and no layer under the M6 straps crosses them. Its grid lays an M5
  # stripe on each rail, at the rails' own pitch from the LEF, which the M6
  # straps then join. An M6 grid over the macro would cut the core's M5 and M6
  # off around it and leave it an island.
  set turned_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R270"} {
      lappend turned_cells [[$inst getMaster] getName]
    }
  }
  foreach cell [lsort -unique $turned_cells] {
    set master [[ord::get_db] findMaster $cell]
    set rails [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        set edges {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend edges [$box yMin] [$box yMax]
          }
        }
        dict set rails [$mterm getSigType] [lsort -integer $edges]
      }
    }
    lassign [dict get $rails GROUND] ground_low ground_high ground_next
    lassign [dict get $rails POWER] power_low
    set width [dict get $settings turned_rail_strap_width]
    set first [ord::dbu_to_microns [expr {($ground_low + $ground_high) / 2}]]
    define_pdn_grid -macro -cells $cell -orient R270 -name turned_$cell -halo {0.5 0.5} -grid_over_boundary
    add_pdn_stripe -grid turned_$cell -layer M5 -width $width -starts_with GROUND \
      -pitch [ord::dbu_to_microns [expr {$ground_next - $ground_low}]] -offset $first \
      -spacing [expr {[ord::dbu_to_microns [expr {$power_low - $ground_low}]] - $width}]
    add_pdn_connect -grid turned_$cell -layers {M4 M5}
    add_pdn_connect -grid turned_$cell -layers {M5 M6}
  }

  set macro_pitch [dict get $settings macro_strap_pitch]
  define_pdn_grid -macro -default -name macros -halo {0.5 0.5} -grid_over_boundary
  add_pdn_stripe -grid macros -layer M5 -width [dict get $settings strap_width_m5] -pitch $macro_pitch -offset [expr {$macro_pitch / 2}]
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}
pdngen

check_supplies
foreach net {VDD VSS} {
  tee -variable grid_log [list check_power_grid -net $net]
  if {[regexp -nocase {unconnected|error} $grid_log]} {
    puts "FLOW-ERROR: $net grid has unconnected parts"
    exit 1
  }
}

write_stage power_grid
