# Pin placement by interface
source flow/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box {}
set core_box {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend die_box [ord::dbu_to_microns $value]
}
foreach value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  lappend core_box [ord::dbu_to_microns $value]
}

exec $::env(PYTHON) flow/pins.py --settings $::env(SETTINGS) --die {*}$die_box --core {*}$core_box \
  --ports $out/macro_place.ports.tsv --macros $out/macro_place.plan.tsv \
  --tcl $out/pin_place.plan.tcl --build $::env(BUILD) >@ stdout
source $out/pin_place.plan.tcl

# Every signal port placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
    puts "unplaced port [$bterm getName]"
  }
}
if {$unplaced > 0} {
  puts "FLOW-ERROR: $unplaced ports are not placed"
  exit 1
}

write_stage pin_place
