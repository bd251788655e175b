# Scan chains stitched by location, and the scan_en buffer tree
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Placement buffered scan_en for load alone, with buffers and pairs of inverters.
# They give way to a tree by location, so every load must see scan_en itself.
set repeaters {}
set loads {}
set front [list $scan_enable 0]
while {[llength $front] > 0} {
  set next_front {}
  foreach {net inverted} $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master_name kind]} {
        lappend repeaters $inst
        lappend next_front [[$inst findITerm Y] getNet] [expr {$kind in {BUF HB} ? $inverted : !$inverted}]
      } elseif {$inverted} {
        puts "FLOW-ERROR: [$inst getName] takes scan_en inverted"
        exit 1
      } else {
        lappend loads $iterm
      }
    }
  }
  set front $next_front
}
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $loads {
  $iterm connect $scan_enable
}
set removed [llength $repeaters]
puts "scan: $removed placement buffers taken off scan_en"

# Scan flops with their place and clock port, and every pin on scan_en
set handle [open $out/scan_stitch.flops.tsv w]
puts $handle "#name\tx\ty\tclock"
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $handle "[$inst getName]\t[ord::dbu_to_microns [$box xCenter]]\t[ord::dbu_to_microns [$box yCenter]]\t[clock_root [$inst findITerm CLK]]"
  }
}
close $handle
set handle [open $out/scan_stitch.enables.tsv w]
puts $handle "#inst\tx\ty"
set enable_pins [dict create]
foreach iterm [$scan_enable getITerms] {
  dict set enable_pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  set box [[$iterm getInst] getBBox]
  puts $handle "[[$iterm getInst] getName]\t[ord::dbu_to_microns [$box xCenter]]\t[ord::dbu_to_microns [$box yCenter]]"
}
close $handle

set handle [open $out/scan_stitch.ports.tsv w]
puts $handle "#name\tx\ty"
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} {
    set box [$bterm getBBox]
    puts $handle "[$bterm getName]\t[ord::dbu_to_microns [$box xCenter]]\t[ord::dbu_to_microns [$box yCenter]]"
  }
}
close $handle

exec $::env(PYTHON) flow/scan_chains.py --settings $::env(SETTINGS) \
  --flops $out/scan_stitch.flops.tsv --enables $out/scan_stitch.enables.tsv --ports $out/scan_stitch.ports.tsv \
  --chains $out/scan_stitch.chains.tsv --tree $out/scan_stitch.tree.tsv >@ stdout

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "FLOW-ERROR: no port $name"
    exit 1
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Chains: scan_in -> SI ... QN -> SI ... QN -> buffer -> scan_out
set chains [dict create]
set handle [open $out/scan_stitch.chains.tsv]
foreach line [lrange [split [read $handle] \n] 1 end] {
  if {$line ne ""} {
    lassign [split $line \t] chain clock position flop
    dict lappend chains $chain $flop
  }
}
close $handle

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {chain flops} $chains {
  set net [port_net "scan_in\[$chain\]"]
  foreach flop_name $flops {
    set flop [$block findInst $flop_name]
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }

  # The port is tied low in the netlist, through a port buffer or not. A port
  # buffer is kept and fed from the last flop; a bare tie cell gives way to one.
  set out_net [port_net "scan_out\[$chain\]"]
  set drivers [$out_net getITerms]
  set driver [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : "NULL"}]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  } elseif {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set last_box [[$block findInst [lindex $flops end]] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
  } else {
    puts "FLOW-ERROR: scan_out\[$chain\] is not tied low in the netlist"
    exit 1
  }
}

# scan_en tree, roots first: each buffer drives a new net and takes over its loads
set tree_master [$db findMaster BUFx4_ASAP7_75t_R]
set rows {}
set handle [open $out/scan_stitch.tree.tsv]
foreach line [lrange [split [read $handle] \n] 1 end] {
  if {$line ne ""} {
    lappend rows [split $line \t]
  }
}
close $handle
set top_level [lindex [lindex $rows 0] 1]
foreach row $rows {
  lassign $row name level x y loads
  # A net named as its driver breaks netlist readers, so the net takes a suffix
  set buffer [odb::dbInst_create $block $tree_master $name]
  [$buffer findITerm Y] connect [odb::dbNet_create $block ${name}_out]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  if {$level == $top_level} {
    [$buffer findITerm A] connect $scan_enable
  }
}
foreach row $rows {
  lassign $row name level x y loads
  set net [$block findNet ${name}_out]
  foreach load [split $loads " "] {
    set inst [$block findInst $load]
    if {$level == 0} {
      [$inst findITerm [dict get $enable_pins $load]] connect $net
    } else {
      [$inst findITerm A] connect $net
    }
  }
}

check_supplies
write_stage scan_stitch
