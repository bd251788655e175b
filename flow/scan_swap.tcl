# Scan flops in place of the plain ones
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  puts "FLOW-ERROR: no scan_en net"
  exit 1
}

# Plain flops (DFFHQNxN) take the scan flop of the same drive and flavor. The
# scan flop has two more pins, so swapMaster refuses it: a new instance takes
# the old one's name and nets instead.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}
if {[llength $refused] > 0} {
  puts "FLOW-ERROR: [llength $refused] registers have no scan flop, such as [lindex $refused 0]"
  exit 1
}
puts "scan: $swapped flops swapped for scan flops"

check_supplies
write_stage scan_swap
