// Idle run for the power check, which is not one of the sign-off runs
  task automatic test_idle();
    // Configured as for the workload, then no traffic
    reset_all();
    configure_map();
    set_all_routers(SIDE_WEST, 12'h042, 32'd1);
    repeat (200) @(posedge noc_clk);
    $display("FIGURE idle_from_ns %0.3f", $realtime);
    repeat (2000) @(posedge noc_clk);
    $display("FIGURE idle_to_ns %0.3f", $realtime);
  endtask
