# Static IR drop of one level with every register file at exactly the specification's power
set level $::env(LEVEL)
set limit $::env(IR_LIMIT_PCT)

proc verdict {figure passed {detail ""}} {
  global level limit
  set shown [expr {$figure eq "" ? "-" : [format "%.2f %%" $figure]}]
  set line [format "%-12s %-18s %12s   limit %-12s %s" $level "IR drop" $shown "<= $limit %" \
    [expr {$passed ? "PASS" : "FAIL"}]]
  if {$detail ne ""} {
    append line " ($detail)"
  }
  return $line
}

proc finish {line details passed} {
  set handle [open $::env(REPORT) w]
  puts $handle $line
  foreach detail $details {
    puts $handle $detail
  }
  close $handle
  puts $line
  exit [expr {$passed ? 0 : 1}]
}

proc give_up {message} {
  finish [verdict "" 0 "could not run: $message"] {} 0
}

proc check_error {message} {
  give_up $message
}

if {![string is double -strict $limit] || ![string is double -strict $::env(MACRO_MW)]
    || ![string is double -strict $::env(SUPPLY_V)]} {
  give_up "the limit, the macro power or the supply is not a number"
}
set supply $::env(SUPPLY_V)
set macro_w [expr {$::env(MACRO_MW) * 1e-3}]
source checks/open_design.tcl

# Standard cells at the full-load activity
set_power_activity -input_ports [get_ports -quiet {scan_en scan_in*}] -density 0 -duty 0
tee -variable saif_log [list read_saif -scope $design $::env(ACTIVITY)]
if {![regexp {Annotated (\d+) pin activities} $saif_log -> annotated] || $annotated == 0} {
  give_up "no activity from $::env(ACTIVITY)"
}
set power [sta::design_power [sta::cmd_scene]]
set cells_w [expr {[lindex $power 3] - [lindex $power 19] - [lindex $power 23]}]

# Partitions at the top draw what their own checks measured (a file of instance and watts)
set given {}
if {$::env(MACRO_POWER) ne ""} {
  set handle [open $::env(MACRO_POWER)]
  set given [string trim [read $handle]]
  close $handle
}

# The power of an instance given to PDNSim replaces the one that it takes from the
# timing engine, so each macro draws exactly what is set here and not its Liberty's
# figure. The total that PDNSim reports below proves it.
set macros_w 0.0
set details {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {$master eq "fakeregfile_64x64"} {
    set inst_w $macro_w
  } elseif {[dict exists $given $name]} {
    set inst_w [dict get $given $name]
  } else {
    give_up "no power for macro $name ($master)"
  }
  set_pdnsim_inst_power -inst $name -power $inst_w
  set macros_w [expr {$macros_w + $inst_w}]
  if {$master ne "fakeregfile_64x64"} {
    lappend details [format "%s (%s): %.3f mW" $name $master [expr {$inst_w * 1e3}]]
  }
}
set expected_w [expr {$cells_w + $macros_w}]
lappend details "$design at $corner, parasitics $parasitics, activity $::env(ACTIVITY)"
lappend details [format "standard cells %.3f mW, macros %.3f mW (%.1f mW each register file)" \
  [expr {$cells_w * 1e3}] [expr {$macros_w * 1e3}] [expr {$macro_w * 1e3}]]

# Sources: the supply pins of the block, or the feed points of a file
set sources {}
if {$::env(VSRC) ne ""} {
  set sources [list -vsrc $::env(VSRC)]
  lappend details "sources: $::env(VSRC)"
} else {
  lappend details "sources: the supply pins of the block"
}

set worst 0.0
foreach {net volts} [list VDD $supply VSS 0.0] {
  psm::clear_solvers
  set_pdnsim_net_voltage -net $net -voltage $volts
  # A file name with NET in it names one file for each net
  tee -variable grid_log [list analyze_power_grid -net $net {*}[string map [list NET $net] $sources]]
  if {![regexp {Total power\s*:\s*(\d)\.(\d+)e([+-]\d+) W} $grid_log -> whole fraction exponent]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $grid_log -> drop_v]} {
    give_up "unread result of analyze_power_grid on $net"
  }

  # The total is printed to three digits, so it must match to half of the last one
  scan $exponent %d exponent
  set total_w [expr {double("$whole.${fraction}e$exponent")}]
  set resolution [expr {0.5 * pow(10, $exponent - [string length $fraction])}]
  if {abs($total_w - $expected_w) > $resolution + 1e-12} {
    give_up [format "the grid drew %.3f mW, not the %.3f mW set" [expr {$total_w * 1e3}] [expr {$expected_w * 1e3}]]
  }
  set pct [expr {100.0 * $drop_v / $supply}]
  lappend details [format "%s: worst drop %.2f mV, %.3f%% of %.2f V, total power %.3f mW" \
    $net [expr {$drop_v * 1e3}] $pct $supply [expr {$total_w * 1e3}]]
  set worst [expr {max($worst, $pct)}]
}

# The sign-off figure, which takes the register files' Liberty power, for comparison
if {[file exists $::env(SIGNOFF_REPORT)]} {
  set handle [open $::env(SIGNOFF_REPORT)]
  set text [read $handle]
  close $handle
  if {[regexp {"ir_drop_pct"\s*:\s*([0-9.eE+-]+)} $text -> signoff_pct]} {
    lappend details "sign-off figure: $signoff_pct% ($::env(SIGNOFF_REPORT))"
  }
} else {
  lappend details "sign-off figure: no report at $::env(SIGNOFF_REPORT)"
}

set passed [expr {$worst <= $limit}]
finish [verdict $worst $passed] $details $passed
