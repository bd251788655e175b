# Electrical repair and legal placement
source flow/load.tcl

source flow/fences.tcl

# Port buffers, so that a partition's timing view sees a buffer at each pin and
# not the long wire behind it (a macro drives some controller outputs directly)
set before_ports [dict create]
foreach name [cell_names] {
  dict set before_ports $name 1
}
buffer_ports
# Repair may remove a port buffer that lies on a critical path, and every port
# needs one: with keep_port_buffers they are held as placed (sized, not removed)
if {[dict exists $settings keep_port_buffers] && [dict get $settings keep_port_buffers]} {
  set port_buffers {}
  foreach name [cell_names] {
    if {![dict exists $before_ports $name]} {
      lappend port_buffers $name
    }
  }
  # buffer_ports leaves out a port that already has a buffer, such as one that
  # placement's repair put there (fab0_wvalid, which the next repair removed in
  # run 010): that buffer is held too, and a port with none gets one here
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT" || [string match *_clk $name]} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend port_buffers [[[lindex $loads 0] getInst] getName]
      continue
    }
    if {[llength $loads] == 0} {
      continue
    }
    set before_insert [dict create]
    foreach old [cell_names] {
      dict set before_insert $old 1
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx3_ASAP7_75t_L -buffer_name port_buffer -net_name port_net
    foreach new [cell_names] {
      if {![dict exists $before_insert $new]} {
        lappend port_buffers $new
      }
    }
    puts "ports: $name had no buffer; one inserted"
  }
  set port_buffers [lsort -unique $port_buffers]
  set_dont_touch [get_cells $port_buffers]
  puts "ports: [llength $port_buffers] port buffers kept through repair"
}

estimate_parasitics -placement
repair_design
repair_timing -setup
join_fences
detailed_placement

# Legalizing moves repair buffers, most of all out of the top's narrow channels,
# so slew and load are repaired once more from the legal places
estimate_parasitics -placement
repair_design
join_fences
detailed_placement
optimize_mirroring
check_supplies

tee -variable placement_log [list check_placement -verbose]
if {[regexp -nocase {violation|overlap|error} $placement_log]} {
  puts "FLOW-ERROR: placement is not legal"
  exit 1
}

report_placed_timing detail_place
write_stage detail_place
