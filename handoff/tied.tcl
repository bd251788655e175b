# Outputs of a finished level that are tied inside it, for the level or chip
# that places it: its timing view has no arc to such a port, so the user holds
# the port at its value. Each output port is traced back through buffers to a
# tie cell or, at the top, to a partition's output that the partition's own list
# names as tied.
source flow/load.tcl

# Tied outputs of each partition, by master and pin
set partition_tied [dict create]
foreach partition $partitions {
  set handle [open $::env(BUILD)/$partition/$partition.constants.tsv]
  foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lassign [split $line \t] port value
    dict set partition_tied $partition $port $value
  }
  close $handle
}

set ports 0
set tied {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr ports
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    set pin_name [[$driver getMTerm] getName]
    if {[string match TIEHI* $master_name] || [string match TIELO* $master_name]} {
      lappend tied [list [$bterm getName] [expr {[string match TIEHI* $master_name] ? 1 : 0}]]
      break
    }
    if {[dict exists $partition_tied $master_name $pin_name]} {
      lappend tied [list [$bterm getName] [dict get $partition_tied $master_name $pin_name]]
      break
    }
    if {![string match BUF* $master_name]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

if {$ports == 0} {
  puts "HANDOFF-ERROR: $level has no connected output port"
  exit 1
}
set handle [open $::env(TIED_OUT) w]
puts $handle "# Outputs of $level tied inside it, traced from each of its $ports connected output ports"
puts $handle "#port\tvalue"
foreach entry [lsort -dictionary -index 0 $tied] {
  puts $handle [join $entry \t]
}
close $handle
puts "tied outputs of $level: [llength $tied] of $ports output ports"
