// Per-ID holds and channel independence at router 1's fabric port

  // A burst waits while its ID has transactions outstanding at another destination, here
  // the west neighbour, which answers after 200 cycles. The local burst must not reach the
  // controller before that answer has even been sent. The hold outlasts a wrap of any
  // small counter, so a count that drifts shows as an early command.
  task automatic hold_corners();
    west_agent.response_delay_min = 200;
    west_agent.response_delay_max = 200;

    // Reads, every ID
    for (int n = 0; n < 16; n++) begin
      longint west_flits = west_agent.flits_sent;
      mc_agent.watch_line = stim.line_of(REGION_LOCAL, 1, 1300 + n);
      mc_agent.watch_reads = 0;
      void'(fab_agent[1].read(4'(n), stim.address_of(REGION_WEST, 1, 1300 + n), 1));
      void'(fab_agent[1].read(4'(n), stim.address_of(REGION_LOCAL, 1, 1300 + n), 1));
      for (int i = 0; i < 3000 && mc_agent.watch_reads == 0; i++) @(posedge mc_clk);
      if (mc_agent.watch_reads == 0) fail("fab1: held local read never reached the controller");
      else if (west_agent.flits_sent == west_flits)
        fail("fab1 sent a read to the memory while a read of its ID was outstanding at the west neighbour");
      wait_quiet(3000, "fab1 read held behind a remote read of its ID");
    end

    // Writes of one beat, which complete a packet without opening one
    for (int n = 0; n < 3; n++) begin
      longint west_flits = west_agent.flits_sent;
      longint writes_before = mc_agent.write_commands;
      void'(fab_agent[1].write(4'(11 + n), stim.address_of(REGION_WEST, 1, 1320 + n), 0));
      void'(fab_agent[1].write(4'(11 + n), stim.address_of(REGION_LOCAL, 1, 1320 + n), 0));
      for (int i = 0; i < 3000 && mc_agent.write_commands == writes_before; i++) @(posedge mc_clk);
      if (mc_agent.write_commands == writes_before) fail("fab1: held local write never reached the controller");
      else if (west_agent.flits_sent == west_flits)
        fail("fab1 sent a write to the memory while a write of its ID was outstanding at the west neighbour");
      wait_quiet(3000, "fab1 write held behind a remote write of its ID");
    end
    west_agent.response_delay_min = 4;
    west_agent.response_delay_max = 30;
  endtask

  // Reads go on while a write burst's data is withheld, because the read and write channels
  // are ordered apart. One read runs first, so that the write meets the port just after a read.
  task automatic channel_corners();
    fab_agent[1].w_stop_beat = 0;
    for (int n = 0; n < 3; n++) begin
      longint beats_before = fab_agent[1].r_beats;
      void'(fab_agent[1].read(4'(4 + n), stim.address_of(REGION_LOCAL, 1, 1330 + n), 0));
      for (int i = 0; i < 400 && fab_agent[1].r_beats == beats_before; i++) @(posedge fab_clk);
      void'(fab_agent[1].write(4'(1 + n), stim.address_of(REGION_LOCAL, 1, 1340 + n), n));
      repeat (20) @(posedge fab_clk);
      for (int k = 0; k < 4; k++) void'(fab_agent[1].read(4'(8 + k), stim.address_of(REGION_LOCAL, 1, 1350 + 4 * n + k), 1));
      for (int i = 0; i < 1500 && fab_agent[1].r_beats < beats_before + 9; i++) @(posedge fab_clk);
      if (fab_agent[1].r_beats < beats_before + 9)
        fail($sformatf("fab1 returned %0d of 9 read beats while its write data was withheld",
                       fab_agent[1].r_beats - beats_before));
      fab_agent[1].w_stop_beat = -1;
      wait_quiet(3000, "fab1 reads beside withheld write data");
      fab_agent[1].w_stop_beat = 0;
    end
    fab_agent[1].w_stop_beat = -1;
  endtask
