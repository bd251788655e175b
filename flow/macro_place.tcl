# Macro placement from the data flow
source flow/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Ports, macros and what they connect to
set handle [open $out/macro_place.ports.tsv w]
puts $handle "#name\tdirection"
foreach bterm [$block getBTerms] {
  puts $handle "[$bterm getName]\t[$bterm getIoType]"
}
close $handle

set handle [open $out/macro_place.macros.tsv w]
puts $handle "#name\tmaster\twidth\theight\twrite_clock\tread_clock\tnets"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set write_clock ""
  set read_clock ""
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    switch -- $pin {
      wclk { set write_clock [clock_root $iterm] }
      rclk { set read_clock [clock_root $iterm] }
      default { lappend nets [$net getName] }
    }
  }
  puts $handle "[$inst getName]\t[$master getName]\t[ord::dbu_to_microns [$master getWidth]]\t[ord::dbu_to_microns [$master getHeight]]\t$write_clock\t$read_clock\t[join [lsort -unique $nets] { }]"
}
close $handle

set core_box "[ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]"
exec $::env(PYTHON) flow/macros.py --settings $::env(SETTINGS) --core {*}$core_box \
  --macros $out/macro_place.macros.tsv --ports $out/macro_place.ports.tsv \
  --tcl $out/macro_place.plan.tcl --plan $out/macro_place.plan.tsv >@ stdout
source $out/macro_place.plan.tcl

# Placed macros as the database holds them, with the side that their pins face
set handle [open $out/macro_place.placed.tsv w]
puts $handle "#name\txmin\tymin\txmax\tymax\torient\tpin_x\tpin_y\tstatus"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x ""
  set pin_y ""
  set clock_pin [$inst findITerm wclk]
  if {$clock_pin ne "NULL"} {
    set pin_box [$clock_pin getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  puts $handle "[$inst getName]\t[ord::dbu_to_microns [$box xMin]]\t[ord::dbu_to_microns [$box yMin]]\t[ord::dbu_to_microns [$box xMax]]\t[ord::dbu_to_microns [$box yMax]]\t[$inst getOrient]\t$pin_x\t$pin_y\t[$inst getPlacementStatus]"
}
close $handle
exec $::env(PYTHON) flow/macros.py --settings $::env(SETTINGS) --core {*}$core_box \
  --check $out/macro_place.placed.tsv --plan $out/macro_place.plan.tsv >@ stdout

write_stage macro_place
