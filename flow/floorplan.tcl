# Outline from the synthesized area
source flow/load.tcl

# Cell inventory for the outline
set inventory $out/floorplan.cells.tsv
set handle [open $inventory w]
puts $handle "#master\tkind\twidth\theight\tcount"
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
foreach master_name [lsort [dict keys $counts]] {
  set master [[ord::get_db] findMaster $master_name]
  set kind [expr {[$master isBlock] ? "block" : "core"}]
  puts $handle "$master_name\t$kind\t[ord::dbu_to_microns [$master getWidth]]\t[ord::dbu_to_microns [$master getHeight]]\t[dict get $counts $master_name]"
}
# Scan twins and the tap cell, which the outline counts before they are placed
foreach db_lib [[ord::get_db] getLibs] {
  foreach master [$db_lib getMasters] {
    set kind [expr {[string match SDFH* [$master getName]] ? "scan" : "tap"}]
    if {[string match SDFH* [$master getName]] || [$master getName] eq "TAPCELL_ASAP7_75t_R"} {
      puts $handle "[$master getName]\t$kind\t[ord::dbu_to_microns [$master getWidth]]\t[ord::dbu_to_microns [$master getHeight]]\t0"
    }
  }
}
close $handle

exec $::env(PYTHON) flow/floorplan.py --settings $::env(SETTINGS) --cells $inventory \
  --tcl $out/floorplan.plan.tcl >@ stdout
source $out/floorplan.plan.tcl
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [dict get $settings min_layer]-[dict get $settings max_layer]

write_stage floorplan
