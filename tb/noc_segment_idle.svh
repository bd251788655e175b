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

// Full-load run for the power check, not one of the sign-off runs either. The
// workload's window loads router 1 fully, but routers 0, 2 and 3 then carry only
// the two transit streams and the memory partition serves router 1 alone. Here
// every router carries both transit streams and its fabric port's reads and
// writes to this segment's memory, so the memory partition merges all four and
// its controller port runs at its limit.
  task automatic test_fullload();
    reset_all();
    configure_map();
    set_all_routers(SIDE_WEST, 12'h042, 32'd1);
    mc_agent.latency_min = 4;
    mc_agent.latency_max = 10;
    for (int n = 0; n < 900; n++) begin
      void'(west_agent.pass_through({SEG_ID + 3'd1, 3'(n % 8)}, 1));
      void'(east_agent.pass_through({SEG_ID - 3'd1, 3'(n % 8)}, 1));
    end
    for (int n = 0; n < 360; n++) begin
      for (int p = 0; p < 4; p++) begin
        void'(fab_agent[p].write(4'(n % 16), stim.address_of(REGION_LOCAL, p, n % 256), 1));
        void'(fab_agent[p].read(4'(n % 16), stim.address_of(REGION_LOCAL, p, (n + 128) % 256), 1));
      end
    end
    repeat (600) @(posedge noc_clk);
    $display("FIGURE fullload_from_ns %0.3f", $realtime);
    repeat (2000) @(posedge noc_clk);
    $display("FIGURE fullload_to_ns %0.3f", $realtime);
    wait_quiet(40000, "full load");
  endtask
