# Settings and procedures shared by every level and mode (ps, fF)

source /opt/signoff/sdc.tcl

# Scan enable
# The functional mode holds scan_en at 0. The shift mode leaves it free, so that its budget times the
# enable tree to every scan flop and clock gate. The flow may read the functional files with
# SCAN_EN_FREE=1, so that shift paths get hold repair there too.
proc noc_scan_mode {value} {
  if {$value} {
    return
  }
  if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
    # scan_en only changes in shift mode, so its paths get the time that the shift mode gives
    # them (10 ns period less the 4 ns port budget) and not the functional period
    set_max_delay 6000 -from [get_ports scan_en]
    return
  }
  set_case_analysis 0 [get_ports scan_en]
}

# Clocks
proc noc_clock {name period} {
  create_clock -name $name -period $period [get_ports $name]
  set_clock_uncertainty -setup 30 [get_clocks $name]
  set_clock_uncertainty -hold 5 [get_clocks $name]
  set_max_transition -clock_path 70 [get_clocks $name]
}

# Asynchronous clocks
# The groups keep paths (-allow_paths) so that the crossing bounds below still apply to them.
proc noc_clock_groups {args} {
  set groups {}
  foreach name $args {
    lappend groups -group [get_clocks $name]
  }
  # the clocks come from separate sources with no phase relation
  set_clock_groups -asynchronous -allow_paths {*}$groups
}

# Crossing bound between two asynchronous clocks, both ways
# The data path alone is held to the shorter period so that gray pointer bits and the FIFO words they
# qualify settle within one sample of the receiving synchronizer. Hold has no meaning across them.
proc noc_crossing {first second} {
  set bound [expr {min([get_property [get_clocks $first] period], [get_property [get_clocks $second] period])}]
  foreach {from to} [list $first $second $second $first] {
    # synchronizer inputs, gray pointers and FIFO read data are bounded, not timed, across clocks
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # an asynchronous crossing has no hold relation
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Inputs without a budget
# Resets enter through their two-flop synchronizers and straps are tied on the device, so neither has
# a port budget. Each is bounded to one period of the clock that reads it, with no hold relation. The
# zero input delay only gives the first register a clocked start, which the flow's check asks for.
proc noc_bounded_input {patterns clock} {
  set bound [get_property [get_clocks $clock] period]
  set_input_delay 0 {*}[at_mean_arrival $clock] [get_ports $patterns]
  # asynchronous or static pins are bounded, not timed, against the clock that reads them
  set_max_delay $bound -ignore_clock_latency -from [get_ports $patterns]
  # no hold relation to a pin that no clock launches
  set_false_path -hold -from [get_ports $patterns]
}

# Design rules and variation
proc noc_design_rules {} {
  set_max_transition 120 [current_design]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
}

# Port drivers and loads
# Views of a hardened block are written with NOC_VIEWS=1, because the clock port's driver would
# otherwise be counted into every arc of the view.
proc noc_port_electrical {} {
  if {!([info exists ::env(NOC_VIEWS)] && $::env(NOC_VIEWS))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  }
  set_load 10 [all_outputs]
}

# Ports by direction
# Clocks (*_clk) and resets (*_rst_n) never take a budget, even where an interface pattern such as
# fab_* or mc_* matches them.
proc noc_ports {patterns direction} {
  set found {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {[string match *_clk $name] || [string match *_rst_n $name]} {
      continue
    }
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# Port budget against the mean register clock arrival
proc noc_budget {clock patterns input_max input_min output_max output_min} {
  set outside [at_mean_arrival $clock]
  set inputs [noc_ports $patterns input]
  set outputs [noc_ports $patterns output]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input_max $inputs
    set_input_delay {*}$outside -min $input_min $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output_max $outputs
    set_output_delay {*}$outside -min $output_min $outputs
  }
}

# Scan ports by clock
# Each layout lists a block's chains in port order as clock and count pairs, and the blocks follow
# each other in the order of the scan_in bits. The result maps each clock to its scan ports.
proc noc_scan_ports {args} {
  set ports [dict create]
  set chain 0
  foreach layout $args {
    foreach {clock count} $layout {
      for {set index 0} {$index < $count} {incr index} {
        dict lappend ports $clock "scan_in\[$chain\]" "scan_out\[$chain\]"
        incr chain
      }
    }
  }
  set present [llength [get_ports scan_in*]]
  if {$chain != $present} {
    error "the scan layout names $chain chains and the design has $present"
  }
  return $ports
}

# Scan chains by clock, in port order
# The stitching gives each chain the clock that these lists give its port.
set router_scan {noc_clk 10 fab_clk 3}
set mem_scan {noc_clk 24 mc_clk 2}
set top_scan {noc_clk 4 fab_clk 6 mc_clk 1}
