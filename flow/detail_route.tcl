# Detailed routing, and repair on the extracted wires
source flow/load.tcl

set max_layer [dict get $settings max_layer]
set_routing_layers -signal [dict get $settings min_layer]-$max_layer -clock M4-$max_layer
read_guides $out/global_route.guide
detailed_route -output_drc $out/detail_route.drc.rpt \
  -bottom_routing_layer [dict get $settings min_layer] -top_routing_layer $max_layer \
  -droute_end_iter 64 -verbose 1

# The layout tool's own repair on extracted wires, where it has one. It repairs
# setup and hold together, so its delay cells count as hold cells and the rest
# are listed apart.
set before [cell_names]
hold_cells_free 1
flow_hook routed_repair $settings $platform
hold_cells_free 0
puts "route: [write_new_cells $before $out/detail_route.repair_cells.txt] cells added by repair"
set handle [open $out/detail_route.hold_cells.txt w]
set delay_cells 0
foreach name [split [string trim [read [open $out/detail_route.repair_cells.txt]]] \n] {
  if {$name ne "" && [string match HB* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
    puts $handle $name
    incr delay_cells
  }
}
close $handle
puts "hold: $delay_cells delay cells among them"

extract_for_timing detail_route
report_stage_timing detail_route
write_stage detail_route
