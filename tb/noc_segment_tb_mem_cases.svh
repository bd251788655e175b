// Directed cases for the memory partition, each run at the end of the test named in the dispatch

  task automatic run_memory_cases(string name);
    case (name)
      "resets": memory_reset_cases();
      "link_reset": memory_credit_cases();
      "remap": memory_tag_cases();
      "errors": memory_cut_cases();
      "ordering": memory_twin_cases();
      "fences": memory_fence_cases();
      default: ;
    endcase
  endtask

  // The controller holds read data back until 32 reads are outstanding, twice. Every tag must
  // come back into use, so the second round must reach 32 as well.
  task automatic memory_tag_cases();
    for (int round = 0; round < 2; round++) begin
      mc_agent.withhold_all = 1;
      for (int n = 0; n < 40; n++) void'(stim.neighbour_memory(SIDE_WEST, 0, 1500 + 40 * round + n));
      for (int i = 0; i < 3000 && mc_agent.withheld_count() < 32; i++) @(posedge noc_clk);
      repeat (200) @(posedge noc_clk);
      if (mc_agent.withheld_count() != 32)
        fail($sformatf("round %0d: %0d reads outstanding at the controller while it held their data, not 32", round,
                       mc_agent.withheld_count()));
      mc_agent.release_withheld();
      wait_quiet(4000, "32 reads outstanding at the controller");
    end
  endtask

  // Two reads from the west neighbour, lines L and L+1, wait at the neighbour while fab0
  // reads line L. The fabric read's command reaches the controller first and is answered
  // before the neighbour sends, so the neighbour's two commands must still be taken in order.
  task automatic memory_twin_cases();
    axi_txn t;
    logic [33:0] line = stim.line_of(REGION_LOCAL, 0, 1600);
    west_agent.gap_percent = 100;
    for (int n = 0; n < 2; n++) void'(west_agent.memory_request(0, line + 34'(n), '0, '0, 0));
    t = fab_agent[0].read(4'd5, stim.address_of(REGION_LOCAL, 0, 1600), 1);
    for (int i = 0; i < 2000 && !t.done; i++) @(posedge noc_clk);
    if (!t.done) fail("fab0: no answer to a read of a line that the west neighbour holds a read of");
    west_agent.gap_percent = 0;
    wait_quiet(3000, "neighbour reads behind a fabric read of their line");
  endtask

  // A write whose command the controller took before noc_rst_n and whose data it has not taken
  // yet. Reads numbered 0 to 11 are held at the controller first, so the write gets slot 12.
  // Once the old reads have returned, new commands must still wait for the write's data.
  task automatic memory_reset_cases();
    longint writes_before;
    longint reads_before;
    mc_agent.withhold_all = 1;
    for (int n = 0; n < 12; n++) void'(stim.neighbour_memory(SIDE_WEST, 0, 1400 + n));
    for (int i = 0; i < 2000 && mc_agent.withheld_count() < 12; i++) @(posedge noc_clk);
    if (mc_agent.withheld_count() != 12) fail($sformatf("%0d of 12 reads reached the controller", mc_agent.withheld_count()));
    mc_agent.wready_percent = 0;
    writes_before = mc_agent.write_commands;
    void'(stim.neighbour_memory(SIDE_WEST, 1, 1420));
    for (int i = 0; i < 2000 && mc_agent.write_commands == writes_before; i++) @(posedge noc_clk);
    if (mc_agent.write_commands == writes_before) fail("the write command did not reach the controller");
    repeat (20) @(posedge noc_clk);
    pulse_noc_reset(24);

    mc_agent.release_withheld();
    repeat (100) @(posedge noc_clk);
    reads_before = mc_agent.read_commands;
    for (int n = 0; n < 2; n++) void'(stim.neighbour_memory(SIDE_WEST, 0, 1430 + n));
    repeat (400) @(posedge noc_clk);
    if (mc_agent.read_commands != reads_before)
      fail("a read reached the controller after noc_rst_n while a write taken before it still waited for its data");
    mc_agent.wready_percent = 100;
    wait_quiet(6000, "write held across noc_rst_n");
  endtask

  // Reads that a neighbour fits into the segment while it holds its response credits. Every
  // read whose response the memory partition has started frees its number for one more, so
  // the figure follows the partition's response credits for the router on that side.
  task automatic response_capacity(int side, int first_line, output longint capacity);
    noc_neighbour agent = side == SIDE_WEST ? west_agent : east_agent;
    longint sent_before = agent.flits_sent;
    longint sent_last = -1;
    agent.hold_credits[REQUEST_VCS] = 1;
    for (int n = 0; n < 140; n++) void'(stim.neighbour_memory(side, 0, first_line + n));
    for (int i = 0; i < 30 && agent.flits_sent != sent_last; i++) begin
      sent_last = agent.flits_sent;
      repeat (100) @(posedge noc_clk);
    end
    capacity = agent.flits_sent - sent_before;
    $display("%0t: %0d reads fit while the %s neighbour held its response credits", $time, capacity,
             side == SIDE_WEST ? "west" : "east");
    agent.hold_credits[REQUEST_VCS] = 0;
    wait_quiet(6000, "reads behind held response credits");
  endtask

  // A write that the memory partition collects when its port to router 0 is fenced. The west
  // neighbour sends the write's head and holds the rest until the fence holds, so that its data
  // flits and its tail are dropped at the fenced port and never reach the partition's merge.
  // Once the fence is lifted, the same VC's next packets from the west and fab1's writes
  // through port 1 must all be answered: the write cut by the fence may not keep the merge.
  task automatic memory_fence_cases();
    noc_packet held;
    longint sent_before = west_agent.flits_sent;
    west_agent.hold_open = 1;
    held = stim.neighbour_memory(SIDE_WEST, 1, 1900);
    for (int i = 0; i < 1000 && held.flits_sent == 0; i++) @(posedge noc_clk);
    repeat (100) @(posedge noc_clk);
    if (held.flits_sent != 1 || west_agent.flits_sent != sent_before + 1)
      fail($sformatf("the west neighbour sent %0d flits of the held write, not its head alone", held.flits_sent));
    stim.config_write(SIDE_EAST, 4, 12'h041, 32'h1);
    model.relax_neighbour(SIDE_WEST);
    for (int i = 0; i < 1000 && east_agent.queued() != 0; i++) @(posedge noc_clk);
    repeat (40) @(posedge noc_clk);
    west_agent.hold_open = 0;
    for (int i = 0; i < 1000 && held.flits_sent < held.flits.size(); i++) @(posedge noc_clk);
    if (held.flits_sent != held.flits.size()) fail("the west neighbour did not send the rest of the held write");
    repeat (100) @(posedge noc_clk);
    fence_memory_ports(4'd0);
    model.forget_optional();
    for (int n = 0; n < 6; n++) void'(stim.neighbour_memory(SIDE_WEST, n % 2, 1901 + n));
    for (int n = 0; n < 4; n++) void'(fab_agent[1].write(4'(n), stim.address_of(REGION_LOCAL, 1, 1910 + n), 1));
    wait_quiet(4000, "requests after a write cut by a memory port fence");
  endtask

  task automatic fence_memory_ports(logic [3:0] ports);
    stim.config_write(SIDE_EAST, 4, 12'h041, 32'(ports));
    wait_sent(1000);
  endtask

  // Read responses to the west neighbour cut on the wire by a fence of the given memory port,
  // at a different point in each phase
  task automatic cut_west_responses(int port, int first_line);
    longint poisoned_before = west_agent.packets_poisoned;
    longint received;
    for (int phase = 0; phase < 6; phase++) begin
      received = west_agent.packets_received;
      for (int n = 0; n < 24; n++) void'(stim.neighbour_memory(SIDE_WEST, 0, first_line + n));
      for (int i = 0; i < 2000 && west_agent.packets_received < received + 4; i++) @(posedge noc_clk);
      repeat (phase) @(posedge noc_clk);
      @(negedge noc_clk);
      stim.config_write(SIDE_EAST, 4, 12'h041, 32'(1 << port));
      model.relax_neighbour(SIDE_WEST);
      wait_sent(1000);
      repeat (60) @(posedge noc_clk);
      fence_memory_ports(4'd0);
      repeat (100) @(posedge noc_clk);
      model.forget_optional();
      wait_quiet(3000, "responses cut by a memory port fence");
    end
    if (west_agent.packets_poisoned == poisoned_before) fail($sformatf("no response was cut by the fences of memory port %0d", port));
  endtask

  // Fences of the memory partition's port to router 0 must leave the credits on that link
  // whole in both directions
  task automatic memory_credit_cases();
    noc_packet stray;
    longint capacity[3];

    // Exactly 16 request flits dropped by the fenced port, then responses sent to the memory
    // node, which it drops with their credits
    fence_memory_ports(4'd1);
    for (int n = 0; n < 16; n++) void'(stim.neighbour_memory(SIDE_WEST, 0, 1600 + n));
    wait_sent(1000);
    repeat (100) @(posedge noc_clk);
    model.relax_neighbour(SIDE_WEST);
    fence_memory_ports(4'd0);
    model.forget_optional();
    for (int n = 0; n < 40; n++) begin
      stray = new();
      stray.opcode = OP_WRITE_ACK;
      stray.dest = MEM_NODE;
      stray.src = {SEG_ID - 3'd1, 3'd5};
      stray.tag = 13'h1d00 + 13'(n);
      stray.status = ST_OKAY;
      stray.vc = class_vc(1, stray.dest, '1);
      west_agent.send(stray);
    end
    wait_sent(2000);
    repeat (100) @(posedge noc_clk);
    if (!west_agent.credits_full())
      fail($sformatf("responses sent to the memory node after its port fence kept their credits:%s", west_agent.credit_text()));
    for (int n = 0; n < 8; n++) void'(stim.neighbour_memory(SIDE_WEST, n % 2, 1620 + n));
    wait_quiet(4000, "memory port after dropped requests");

    response_capacity(SIDE_WEST, 1700, capacity[0]);

    // Six read responses dropped before they start, because the port is fenced when their
    // data arrives
    mc_agent.ready_percent = 0;
    for (int n = 0; n < 6; n++) void'(stim.neighbour_memory(SIDE_WEST, 0, 1640 + n));
    wait_sent(1000);
    repeat (100) @(posedge noc_clk);
    fence_memory_ports(4'd1);
    model.relax_neighbour(SIDE_WEST);
    mc_agent.ready_percent = 100;
    for (int i = 0; i < 3000 && mc_agent.outstanding() != 0; i++) @(posedge noc_clk);
    repeat (200) @(posedge noc_clk);
    fence_memory_ports(4'd0);
    repeat (50) @(posedge noc_clk);
    model.forget_optional();
    wait_quiet(3000, "responses dropped at a fenced memory port");
    response_capacity(SIDE_WEST, 1700, capacity[1]);

    cut_west_responses(0, 1650);
    response_capacity(SIDE_WEST, 1700, capacity[2]);

    if (capacity[1] != capacity[0] || capacity[2] != capacity[0])
      fail($sformatf("reads that fit behind held response credits: %0d at first, %0d after responses were dropped, %0d after responses were cut",
                     capacity[0], capacity[1], capacity[2]));
  endtask

  // Responses cut on the memory partition's port to router 1 must not change the response
  // credits of another port. Router 0 sends the west neighbour's requests to router 1 for
  // this, and router 3's memory link is measured from the east.
  task automatic memory_cut_cases();
    longint capacity[2];
    response_capacity(SIDE_EAST, 1800, capacity[0]);
    stim.config_write(SIDE_WEST, 0, 12'(MEM_NODE), 32'(PORT_INNER));
    wait_sent(1000);
    cut_west_responses(1, 1750);
    stim.config_write(SIDE_WEST, 0, 12'(MEM_NODE), 32'(PORT_MEM));
    wait_sent(1000);
    response_capacity(SIDE_EAST, 1800, capacity[1]);
    if (capacity[1] != capacity[0])
      fail($sformatf("reads that fit behind the east neighbour's held response credits: %0d, then %0d after responses to router 1 were cut",
                     capacity[0], capacity[1]));
  endtask
