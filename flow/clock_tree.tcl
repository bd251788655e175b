# Clock trees, the macros' early taps, and timing repair behind the tree
source flow/load.tcl

source flow/fences.tcl
set block [ord::get_db_block]

# Tree
# Clock wires are estimated on M5, which the tree mostly uses, in place of the
# platform's clock value, which is over twice M5's resistance.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_options {}
if {[dict exists $settings clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers [dict get $settings clock_buffer_distance]
}
if {[dict exists $settings clock_cluster_diameter]} {
  lappend tree_options -sink_clustering_max_diameter [dict get $settings clock_cluster_diameter]
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -max_slew [dict get $settings clock_slew] -max_skew [dict get $settings clock_skew] {*}$tree_options

# Tree buffers whose loads all lie in one fence join it, in the middle of their
# loads. The tree builder's own legalizing keeps them out of the fences, which
# left the leaf buffer of the top's east ingress 86 um from its registers and
# their clock slew at 190 ps.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set groups [dict create]
  set loose 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set group [[$iterm getInst] getGroup]
    if {$group eq "NULL"} {
      incr loose
    } else {
      dict set groups [$group getName] $group
    }
  }
  if {$loose == 0 && [dict size $groups] == 1} {
    [lindex [dict values $groups] 0] addInst $inst
    incr joined

    # Back to the middle of its loads, for detailed placement to legalize
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
if {$joined > 0} {
  detailed_placement
  puts "clock: $joined tree buffers joined the fences of their registers"
}

# Early taps. The tree clocks each register-file pin with its registers, from a
# leaf buffer close by. With macro_tap = ahead the pin moves to that buffer's
# input, one stage ahead of its neighbours. In the router that made the macros
# later, not earlier, because the branch net is long (run 006), so the
# partitions keep their macros on the leaves.
set tapped 0
set macro_tap [dict get $settings macro_tap]
foreach inst [expr {$macro_tap eq "ahead" ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    incr tapped
  }
}
puts "clock: $tapped macro clock pins tapped one stage ahead of their registers ($macro_tap)"

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
tee -variable hold_log -quiet {report_worst_slack -min}
puts "clock: worst hold slack before repair [lindex $hold_log end]"
set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *] -filter "direction == input"]
if {[llength $macro_inputs] > 0} {
  report_checks -path_delay min -to $macro_inputs -group_path_count 5 -format full_clock_expanded -digits 1 > $out/clock_tree.macro_hold.rpt
}

# Repair behind the tree, setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin [dict get $settings setup_margin]
set before [cell_names]
repair_hold -hold_margin [dict get $settings hold_margin] -max_buffer_percent 20 -warn_on_max_buffer_count
puts "hold: [write_new_cells $before $out/clock_tree.hold_cells.txt] cells added"

join_fences
detailed_placement
check_supplies
tee -variable placement_log [list check_placement -verbose]
if {[regexp -nocase {violation|overlap|error} $placement_log]} {
  puts "FLOW-ERROR: placement is not legal"
  exit 1
}

report_placed_timing clock_tree
write_stage clock_tree
