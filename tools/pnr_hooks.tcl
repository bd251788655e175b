# Steps of the layout flow that use the layout tool's own commands

# Repair on extracted wires: rounds of setup, hold and slew repair, each routed
# again and extracted, and undone where it lost
proc hook_routed_repair {settings platform} {
  repair_routed_timing -rounds 3 \
    -setup_margin [dict get $settings setup_margin] -hold_margin [dict get $settings routed_hold_margin] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  set faults [finish_route]
  puts "route: $faults markers left after repair"
}

# Opens and dead ends by metal alone
proc hook_finish_checks {out} {
  set faults [check_wiring]
  puts "route: $faults wiring faults"
  if {$faults > 0} {
    puts "FLOW-ERROR: $faults wiring faults"
    exit 1
  }
}

