# Electrical repair and legal placement
source flow/load.tcl

source flow/fences.tcl

# Port buffers, so that a partition's timing view sees a buffer at each pin and
# not the long wire behind it (a macro drives some controller outputs directly)
buffer_ports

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
