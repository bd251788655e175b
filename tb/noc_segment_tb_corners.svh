// Directed corner cases, each run at the end of the test named in its task

  // Resets at awkward moments
  task automatic resets_corners();

    // mc_rst_n while the memory partition collects a write whose flits come slowly. The write
    // ends OKAY or SLVERR, and the lines read back later must hold the model's data.
    west_agent.gap_percent = 90;
    for (int n = 0; n < 8; n++) void'(stim.neighbour_memory(SIDE_WEST, 1, 1200 + n));
    repeat (150) @(posedge noc_clk);
    pulse_mc_reset(12);
    wait_quiet(8000, "mc_rst_n while a write is collected");
    west_agent.gap_percent = 0;
    for (int n = 0; n < 8; n++) void'(stim.neighbour_memory(SIDE_WEST, 0, 1200 + n));
    wait_quiet(3000, "lines read back after mc_rst_n");

    // Shortest fab_rst_n under traffic, then an access in the first cycle after
    configure_map();
    stim.background(10, 10, 1);
    repeat (random_range(150, 300)) @(posedge noc_clk);
    pulse_fab_reset(8);
    first_accesses(0, 3, 0);
    wait_quiet(12000, "shortest fab_rst_n");
  endtask

  // East writes wait in the bus queue behind a stream of west writes when the east neighbour
  // resets. They rewrite the routes in place, so it does not matter whether they land, but their
  // credits must not come back after up rises, because the neighbour's counters are full again.
  task automatic config_corners();
    for (int n = 0; n < 64; n++) begin
      stim.config_write(SIDE_WEST, n % 4, 12'(n), 32'(noc_config::westward(n % 4)));
      if (n < 24) stim.config_write(SIDE_EAST, n % 4, 12'(n), 32'(noc_config::westward(n % 4)));
    end
    repeat (40) @(posedge noc_clk);
    @(negedge noc_clk);
    east_agent.reset_begin();
    repeat (20) @(negedge noc_clk);
    east_agent.reset_end(east_rx_up);
    wait_sent(2000);
    for (int n = 0; n < 64; n++) void'(east_agent.pass_through(6'(n), n % 2));
    wait_quiet(4000, "east writes queued across a neighbour reset");
  endtask

  // Fences inside packets and over a full buffer. A fence inside a packet is tried at successive
  // cycles of a packet stream, because one that falls between two packets cuts nothing.
  task automatic fences_corners();
    longint poisoned_before;
    longint received;
    longint capacity[2];
    set_all_routers(SIDE_WEST, 12'h043, 32'd1);

    // Router 1's fabric port under a stream of write lines from fab1. A write cut in the
    // fabric input is closed with a poisoned tail and must not reach the controller in part,
    // and writes sent once the fence is lifted must complete.
    for (int phase = 0; phase < 5; phase++) begin
      fab_agent[1].expect_timeout = 1;
      for (int n = 0; n < 16; n++) void'(fab_agent[1].write(4'(n), stim.address_of(REGION_LOCAL, 1, 1000 + 16 * phase + n), 1));
      fab_agent[1].expect_timeout = 0;
      repeat (40 + phase) @(posedge noc_clk);
      @(negedge noc_clk);
      stim.config_write(SIDE_WEST, 1, 12'h041, 32'h4);
      wait_sent(1000);
      repeat (20) @(posedge noc_clk);
      stim.config_write(SIDE_WEST, 1, 12'h041, 32'h0);
      wait_sent(1000);
      repeat (20) @(posedge noc_clk);
      for (int n = 0; n < 4; n++) void'(fab_agent[1].write(4'(n), stim.address_of(REGION_LOCAL, 1, 1080 + 4 * phase + n), 1));
      wait_quiet(4000, "fabric port fenced under writes");
    end
    for (int n = 0; n < 20; n++) void'(fab_agent[1].read(4'(n % 16), stim.address_of(REGION_LOCAL, 1, 1000 + 5 * n), 1));
    wait_quiet(3000, "lines read back after the fabric port fences");

    // The memory partition's port to router 0 under a stream of read responses to the west.
    // The packet on the wire is closed at once with a poisoned tail.
    poisoned_before = west_agent.packets_poisoned;
    for (int phase = 0; phase < 5 && west_agent.packets_poisoned == poisoned_before; phase++) begin
      received = west_agent.packets_received;
      for (int n = 0; n < 24; n++) void'(stim.neighbour_memory(SIDE_WEST, 0, 1100 + n));
      for (int i = 0; i < 2000 && west_agent.packets_received < received + 4; i++) @(posedge noc_clk);
      repeat (phase) @(posedge noc_clk);
      @(negedge noc_clk);
      stim.config_write(SIDE_EAST, 4, 12'h041, 32'h1);
      model.relax_neighbour(SIDE_WEST);
      wait_sent(1000);
      repeat (60) @(posedge noc_clk);
      stim.config_write(SIDE_EAST, 4, 12'h041, 32'h0);
      wait_sent(1000);
      repeat (100) @(posedge noc_clk);
      model.forget_optional();
      wait_quiet(3000, "memory port fenced inside a response");
    end
    if (west_agent.packets_poisoned == poisoned_before)
      fail("no response was closed with a poisoned tail when the memory port was fenced under a response stream");

    // The memory partition's port to router 0 fenced while its request buffer is full and router 0
    // still sends. The buffer drains with credits while new flits are dropped with credits, often
    // in the same cycle. Router 0's credit count for the port must come back whole, so the west
    // neighbour must fit as many reads into the stalled memory port afterwards as before.
    memory_port_capacity(1300, capacity[0]);
    mc_agent.ready_percent = 0;
    for (int n = 0; n < 160; n++) void'(stim.neighbour_memory(SIDE_WEST, 0, 1300 + n));
    repeat (400) @(posedge noc_clk);
    @(negedge noc_clk);
    stim.config_write(SIDE_EAST, 4, 12'h041, 32'h1);
    model.relax_neighbour(SIDE_WEST);
    wait_sent(1000);
    repeat (50) @(posedge noc_clk);
    stim.config_write(SIDE_EAST, 4, 12'h041, 32'h0);
    wait_sent(1000);
    mc_agent.ready_percent = 100;
    for (int i = 0; i < 3000 && mc_agent.outstanding() != 0; i++) @(posedge noc_clk);
    repeat (100) @(posedge noc_clk);
    model.forget_optional();
    wait_quiet(3000, "memory port fenced with a full buffer");
    memory_port_capacity(1300, capacity[1]);
    if (capacity[1] != capacity[0])
      fail($sformatf("the west neighbour fit %0d reads into the stalled memory port before a fence and %0d after",
                     capacity[0], capacity[1]));
  endtask

  // Reads that the west neighbour can send toward the memory while the controller takes no
  // command: the memory partition's tags and command crossing, router 0's memory output credits,
  // router 0's input buffer and the stages between. The reads are answered before it returns.
  task automatic memory_port_capacity(int first_line, output longint capacity);
    longint sent_before = west_agent.flits_sent;
    longint sent_last = -1;
    mc_agent.ready_percent = 0;
    for (int n = 0; n < 160; n++) void'(stim.neighbour_memory(SIDE_WEST, 0, first_line + n));
    for (int i = 0; i < 20 && west_agent.flits_sent != sent_last; i++) begin
      sent_last = west_agent.flits_sent;
      repeat (100) @(posedge noc_clk);
    end
    capacity = west_agent.flits_sent - sent_before;
    $display("%0t: %0d reads fit into the stalled memory port", $time, capacity);
    mc_agent.ready_percent = 100;
    wait_quiet(4000, "reads into the stalled memory port");
  endtask

  // fab1 holds BREADY low while more write bursts of several lines complete behind the B
  // that waits. The other ports carry on, and once BREADY rises every B leaves once, in ID
  // order, with its status.
  task automatic ordering_corners();
    int cycles;
    longint answers_before = fab_agent[1].b_count;
    fab_agent[1].bready_hold = 1;
    for (int n = 0; n < 6; n++) void'(fab_agent[1].write(4'(n % 2), stim.address_of(REGION_LOCAL, 1, 1024 + 4 * n), 7));
    for (int n = 0; n < 4; n++) void'(fab_agent[1].read(4'(8 + n), stim.address_of(REGION_LOCAL, 1, 1088 + 4 * n), 7));
    repeat (200) @(posedge noc_clk);
    stim.background(6, 6, 1);
    for (cycles = 0; cycles < 8000 && stim.others_outstanding(1) != 0; cycles++) @(posedge noc_clk);
    if (stim.others_outstanding(1) != 0) begin
      fail("responses to other ports blocked while fab1 held BREADY low");
      stim.report_state();
    end
    if (fab_agent[1].b_count != answers_before) fail("fab1 took a B response while it held BREADY low");
    fab_agent[1].bready_hold = 0;
    wait_quiet(6000, "BREADY held low");
  endtask

  // Stray write acknowledgements at router 1's fabric output hold back the adapter's own DECERR
  // answers, and the reads queued behind them then leave right after them. The last read's
  // response must still fall in the adapter's tag window, every burst gets its own answer, and
  // no stray may reach the master.
  task automatic errors_corners();
    noc_packet stray;
    for (int n = 0; n < 80; n++) begin
      stray = new();
      stray.opcode = OP_WRITE_ACK;
      stray.dest = {SEG_ID, 3'd1};
      stray.src = {SEG_ID - 3'd1, 3'd4};
      stray.tag = 13'h1c00 + 13'(n);
      stray.status = ST_OKAY;
      stray.vc = class_vc(1, stray.dest, '1);
      west_agent.send(stray);
    end
    repeat (20) @(posedge noc_clk);
    for (int n = 0; n < 2; n++) void'(fab_agent[1].read(4'(n), stim.address_of(REGION_UNMAPPED, 1, 8 * n), 1));
    for (int n = 0; n < 4; n++) void'(fab_agent[1].read(4'(8 + n), stim.address_of(REGION_LOCAL, 1, 1240 + n), 1));
    wait_quiet(3000, "DECERR answers behind stray acknowledgements");
  endtask
