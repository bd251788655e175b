# Global routing, with repair on the routed estimates
source flow/load.tcl

source flow/fences.tcl

set max_layer [dict get $settings max_layer]
set_routing_layers -signal [dict get $settings min_layer]-$max_layer -clock M4-$max_layer
foreach entry [dict get $settings route_adjustments] {
  lassign [split $entry :] layer share
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 50 -congestion_report_file $out/global_route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max

# Repair on the routes, then legal places and the routes of what moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [dict get $settings setup_margin]
set before [cell_names]
# The hold margin here may differ from the tree stage's: at the top the routing
# estimate read hold tighter than extraction did (route_hold_margin; "none" leaves hold to the routed stages)
set route_hold_margin [expr {[dict exists $settings route_hold_margin] ? [dict get $settings route_hold_margin] : [dict get $settings hold_margin]}]
if {$route_hold_margin ne "none"} {
  repair_hold -hold_margin $route_hold_margin -max_buffer_percent 20 -warn_on_max_buffer_count
}
puts "hold: [write_new_cells $before $out/global_route.hold_cells.txt] cells added"
join_fences
detailed_placement
check_supplies
global_route -end_incremental -congestion_report_file $out/global_route.incremental.rpt

tee -variable placement_log [list check_placement -verbose]
if {[regexp -nocase {violation|overlap|error} $placement_log]} {
  puts "FLOW-ERROR: placement is not legal"
  exit 1
}

estimate_parasitics -global_routing
report_stage_timing global_route
write_guides $out/global_route.guide
write_stage global_route
