// Directed tests of the design review's cases, included in the segment testbench

  // Timings of the two resets in test_retire_both_resets
  localparam int RESETS_APART = 0;
  localparam int OVERLAP_FAB_FIRST = 1;
  localparam int OVERLAP_NOC_FIRST = 2;
  localparam int FAB_AFTER_NOC_RELEASE = 3;
  localparam int FAB_AT_NOC_RELEASE = 4;
  localparam int RESETS_TOGETHER = 5;

  task automatic run_review_test(string name);
    case (name)
      "fence_tail": test_fence_tail();
      "crossing_reset": test_crossing_reset();
      "slot_reuse": test_slot_reuse();
      "late_response": test_late_response();
      "reset_drain": test_reset_drain();
      "route_change": test_route_change();
      "retire_fab_reset": test_retire_fab_reset();
      "retire_two_rounds": test_retire_rounds(0);
      "retire_round_reset": test_retire_rounds(1);
      "retire_two_resets": test_retire_two_resets();
      "retire_long_burst": test_retire_long_burst();
      "retire_fab_then_noc": test_retire_both_resets(1, 0);
      "retire_noc_then_fab": test_retire_both_resets(1, 1);
      "cut_noc_then_fab": test_retire_both_resets(0, 1);
      "cut_fab_then_noc": test_retire_both_resets(0, 0);
      "retire_tag_wrap": test_retire_tag_wrap();
      "retire_overlap_fab_first": test_retire_both_resets(1, 0, OVERLAP_FAB_FIRST);
      "retire_overlap_noc_first": test_retire_both_resets(1, 1, OVERLAP_NOC_FIRST);
      "retire_after_noc_release": test_retire_near_release(FAB_AFTER_NOC_RELEASE);
      "retire_at_noc_release": test_retire_near_release(FAB_AT_NOC_RELEASE);
      "retire_together": test_retire_both_resets(1, 1, RESETS_TOGETHER);
      "mem_credit_mc_reset": test_mem_credit_mc_reset();
      "mem_credit_fullload": test_mem_credit_fullload();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Helpers
  task automatic hold_mc_reset();
    @(negedge mc_clk) mc_rst_n = 1'b0;
    $display("%0t: mc_rst_n low", $time);
    model.mc_reset();
  endtask

  task automatic release_mc_reset();
    @(negedge mc_clk) mc_rst_n = 1'b1;
    $display("%0t: mc_rst_n high", $time);
  endtask

  task automatic wait_done(axi_txn t, int max_cycles, string what);
    for (int i = 0; i < max_cycles && !t.done; i++) @(posedge noc_clk);
    if (!t.done) fail($sformatf("%s: no response in %0d cycles, %s", what, max_cycles, t.describe()));
  endtask

  task automatic wait_port_idle(int port, int max_cycles, output int cycles);
    for (cycles = 0; cycles < max_cycles && (model.port_outstanding(port) != 0 || fab_agent[port].queued() != 0); cycles++)
      @(posedge noc_clk);
  endtask

  // A neighbour's request still waits for its response
  function automatic bit neighbour_waiting(int side, noc_packet p);
    foreach (model.neighbour_requests[side][i]) begin
      if (model.neighbour_requests[side][i].src_node == p.src && model.neighbour_requests[side][i].tag == p.tag) return 1;
    end
    return 0;
  endfunction

  // The west neighbour answers this request before anything else it owes
  function automatic void answer_first(noc_packet response);
    west_agent.owed.push_front(response);
    west_agent.owed_due.push_front(west_agent.cycle);
  endfunction

  // Fences cut a packet that a live receiver holds open
  //
  // Router 0 sends the west neighbour's memory requests over its inner link to router 1.
  // With mc_rst_n low the memory partition takes no head, so its port to router 1 (16
  // flits) and router 1's inner input (32) fill, and router 0 runs out of credits after
  // the second flit of the eleventh request. Router 0's output is then fenced by its
  // credit time-out (step 0) or by FENCE (steps 1 and 2). Router 1 holds its memory output
  // VC 0 for the cut write until router 0 sends the poisoned tail, so fab1's requests to
  // the memory show whether it did, while router 0 still drops everything toward router 1.
  task automatic test_fence_tail();
    noc_packet victim;
    int line = 400;
    int cycles;
    longint cut_before;
    reset_all();
    configure_map();
    stim.config_write(SIDE_EAST, 0, 12'(MEM_NODE), 32'(PORT_INNER));
    wait_sent(1000);

    for (int step = 0; step < 3; step++) begin
      stim.config_write(SIDE_EAST, 0, 12'h042, step == 0 ? 32'd1 : 32'd0);
      wait_sent(1000);

      hold_mc_reset();
      for (int n = 0; n < 9; n++) void'(stim.neighbour_memory(SIDE_WEST, 1, line++));
      void'(stim.neighbour_memory(SIDE_WEST, 0, line++));
      victim = stim.neighbour_memory(SIDE_WEST, 1, line++);
      wait_sent(2000);
      repeat (150) @(posedge noc_clk);
      if (step > 0) begin
        stim.config_write(SIDE_EAST, 0, 12'h041, 32'h2);
        wait_sent(1000);
        repeat (50) @(posedge noc_clk);
      end

      // FENCE closes the inner input too, so in step 1 the answers to the west are dropped
      if (step == 1) model.relax_neighbour(SIDE_WEST);

      // Step 2 lifts the fence while the tail is still owed, and sends a request behind it
      if (step == 2) begin
        stim.config_write(SIDE_EAST, 0, 12'h041, 32'h0);
        wait_sent(1000);
        void'(stim.neighbour_memory(SIDE_WEST, 0, line++));
        wait_sent(1000);
      end
      $display("%0t: step %0d, write of line %0h cut at router 0", $time, step, victim.line_address);
      model.neighbour_cut(SIDE_WEST, victim);
      release_mc_reset();

      for (int n = 0; n < 3; n++) begin
        void'(fab_agent[1].write(4'(n), stim.address_of(REGION_LOCAL, 1, line + n), 1));
        void'(fab_agent[1].read(4'(n + 4), stim.address_of(REGION_LOCAL, 1, line + 8 + n), 1));
      end
      line += 16;
      wait_port_idle(1, 4000, cycles);
      if (cycles >= 4000) begin
        fail($sformatf("step %0d: fab1's requests to the memory still wait %0d cycles after mc_rst_n, while router 0 drops toward router 1",
                       step, cycles));
        stim.report_state();
      end else begin
        $display("%0t: step %0d, fab1's requests done %0d cycles after mc_rst_n", $time, step, cycles);
      end

      // The cut write is answered with SLVERR once its poisoned tail reaches the memory,
      // except in step 1, where the fenced inner input drops the answer
      if (step != 1) begin
        for (int i = 0; i < 2000 && neighbour_waiting(SIDE_WEST, victim); i++) @(posedge noc_clk);
        if (neighbour_waiting(SIDE_WEST, victim)) fail($sformatf("step %0d: the cut write was never answered", step));
      end

      // Lifted fence, requests from the west over the inner link again
      stim.config_write(SIDE_EAST, 0, 12'h041, 32'h0);
      wait_sent(1000);
      for (int n = 0; n < 4; n++) void'(stim.neighbour_memory(SIDE_WEST, n % 2, line++));
      wait_quiet(6000, $sformatf("fence step %0d", step));
    end
    stim.config_write(SIDE_EAST, 0, 12'h042, 32'd0);
    stim.config_write(SIDE_EAST, 0, 12'(MEM_NODE), 32'(PORT_MEM));
    wait_sent(1000);

    // Router 3's outer output fenced and lifted while a packet from the west trickles
    // through it. The east neighbour must see the packet closed by a poisoned tail, then
    // no flit of it, and the packets after it whole.
    cut_before = model.pass_cut;
    west_agent.gap_percent = 90;
    for (int n = 0; n < 3; n++) void'(west_agent.pass_through({SEG_ID + 3'd1, 3'd2}, 1, 0));
    model.pass_relax(SIDE_EAST);
    for (int i = 0; i < 3000 && east_agent.assembling[0] == null; i++) @(posedge noc_clk);
    if (east_agent.assembling[0] == null) fail("no packet open at the east edge");
    stim.config_write(SIDE_EAST, 3, 12'h041, 32'h1);
    for (int i = 0; i < 300 && east_agent.assembling[0] != null; i++) @(posedge noc_clk);
    stim.config_write(SIDE_EAST, 3, 12'h041, 32'h0);
    for (int n = 0; n < 4; n++) void'(west_agent.pass_through({SEG_ID + 3'd1, 3'd2}, 1, 0));
    wait_sent(4000);
    west_agent.gap_percent = 0;
    wait_quiet(6000, "fence lifted inside a packet");
    if (model.pass_cut == cut_before) fail("the fence at router 3 cut no packet, so the case was not reached");
  endtask

  // Reset of one side of the command crossing
  //
  // Five commands, one at a time, leave both pointers of the command crossing at 5, with
  // the second command (a write of line X) in the entry under them. The read after each
  // reset is the first command of the next five. noc_rst_n then pulses
  // at each of the five phases of noc_clk against mc_clk. The controller must not see
  // that entry again. With the bench's synchronizer model and +sync_late=alive_sync, each
  // reset of the memory partition reaches the other side one cycle late, and at some
  // phases after the jump of the write pointer.
  task automatic test_crossing_reset();
    logic [39:0] line_x;
    reset_all();
    for (int phase = 0; phase < 5; phase++) begin
      line_x = stim.address_of(REGION_LOCAL, 0, 600 + 8 * phase);
      if (phase == 0) wait_done(fab_agent[0].read(4'd1, stim.address_of(REGION_LOCAL, 0, 601), 1), 2000, "command 0");
      wait_done(fab_agent[0].write(4'd2, line_x, 1), 2000, "command 1");
      wait_done(fab_agent[0].read(4'd1, stim.address_of(REGION_LOCAL, 0, 602 + 8 * phase), 1), 2000, "command 2");
      wait_done(fab_agent[0].write(4'd2, line_x, 1), 2000, "command 3");
      wait_done(fab_agent[0].read(4'd1, stim.address_of(REGION_LOCAL, 0, 603 + 8 * phase), 1), 2000, "command 4");
      wait_quiet(2000, "five commands");
      do @(negedge noc_clk); while (longint'($realtime / noc_period) % 5 != phase);
      pulse_noc_reset(20);
      wait_done(fab_agent[0].read(4'd1, line_x, 1), 2000, "read after the reset");
      wait_quiet(6000, $sformatf("noc_rst_n at phase %0d", phase));
    end

    // mc_rst_n alone at each of the four phases of mc_clk, after completions have moved the
    // pointers of the two completion crossings, which the noc_clk side reads every cycle
    for (int phase = 0; phase < 4; phase++) begin
      line_x = stim.address_of(REGION_LOCAL, 0, 660 + 8 * phase);
      wait_done(fab_agent[0].read(4'd1, stim.address_of(REGION_LOCAL, 0, 661 + 8 * phase), 1), 2000, "read before mc_rst_n");
      wait_done(fab_agent[0].write(4'd2, line_x, 1), 2000, "write before mc_rst_n");
      wait_done(fab_agent[0].read(4'd1, stim.address_of(REGION_LOCAL, 0, 662 + 8 * phase), 1), 2000, "read before mc_rst_n");
      wait_quiet(2000, "completions");
      do @(negedge mc_clk); while (longint'(($realtime - 0.17) / 1.25) % 4 != phase);
      pulse_mc_reset(12);
      wait_done(fab_agent[0].read(4'd1, line_x, 1), 2000, "read after mc_rst_n");
      wait_quiet(6000, $sformatf("mc_rst_n at phase %0d", phase));
    end
  endtask

  // Write slots and read tags that the controller still holds across a reset
  task automatic test_slot_reuse();
    axi_txn held_write;
    longint commands;
    logic [39:0] line_a = stim.address_of(REGION_LOCAL, 0, 700);
    reset_all();

    // W1's command is with the controller, which takes no write data. noc_rst_n pulses, and
    // new writes fill slots while W1's data still waits in slot 0.
    mc_agent.wready_percent = 0;
    commands = mc_agent.write_commands;
    held_write = fab_agent[0].write(4'd1, line_a, 1);
    for (int i = 0; i < 2000 && mc_agent.write_commands == commands; i++) @(posedge noc_clk);
    if (mc_agent.write_commands == commands) fail("the write's command never reached the controller");
    repeat (50) @(posedge noc_clk);
    pulse_noc_reset(20);
    repeat (20) @(posedge noc_clk);
    for (int n = 0; n < 4; n++) void'(fab_agent[1].write(4'(n), stim.address_of(REGION_LOCAL, 1, 710 + n), 1));
    repeat (400) @(posedge noc_clk);
    mc_agent.wready_percent = 100;
    wait_quiet(6000, "writes after noc_rst_n with a write's data held");
    void'(fab_agent[0].read(4'd1, line_a, 1));
    wait_quiet(3000, "read of the held write's line");

    // mc_rst_n while the controller holds read tags 0 to 5. The controller is reset with it,
    // so the new reads that take those tags must get their own data.
    mc_agent.withhold_all = 1;
    for (int n = 0; n < 6; n++) void'(fab_agent[2].read(4'(n), stim.address_of(REGION_LOCAL, 2, 720 + n), 1));
    for (int i = 0; i < 2000 && mc_agent.withheld_count() < 6; i++) @(posedge noc_clk);
    if (mc_agent.withheld_count() < 6) fail($sformatf("the controller holds %0d of 6 reads", mc_agent.withheld_count()));
    pulse_mc_reset(12);
    mc_agent.withhold_all = 0;
    for (int n = 0; n < 6; n++) void'(fab_agent[3].read(4'(n), stim.address_of(REGION_LOCAL, 3, 730 + n), 1));
    wait_quiet(6000, "reads that take the tags again after mc_rst_n");
  endtask

  // Late and lost responses
  task automatic test_late_response();
    axi_txn first;
    noc_packet response;
    logic [12:0] first_tag;
    reset_all();
    configure_map();
    set_all_routers(SIDE_EAST, 12'h043, 32'd1);

    // A's response is lost at router 0's fenced outer port. A read of B with the same ID
    // must get B's data.
    west_agent.withhold_responses = 1;
    first = fab_agent[0].read(4'd3, stim.address_of(REGION_WEST, 0, 40), 1);
    first.timeout_expected = 1;
    for (int i = 0; i < 1000 && west_agent.withheld.size() == 0; i++) @(posedge noc_clk);
    west_agent.withhold_responses = 0;
    stim.config_write(SIDE_EAST, 0, 12'h041, 32'h1);
    wait_sent(1000);
    repeat (20) @(posedge noc_clk);
    west_agent.release_withheld();
    wait_sent(1000);
    repeat (50) @(posedge noc_clk);
    stim.config_write(SIDE_EAST, 0, 12'h041, 32'h0);
    wait_sent(1000);
    wait_done(first, 2000, "read whose response was lost");
    void'(fab_agent[0].read(4'd3, stim.address_of(REGION_WEST, 0, 41), 1));
    wait_quiet(4000, "same ID after a response lost at a fence");

    // noc_rst_n while A's response is held. Its late response must not reach the next read
    // of that ID after the reset.
    west_agent.withhold_responses = 1;
    first = fab_agent[0].read(4'd6, stim.address_of(REGION_WEST, 0, 60), 1);
    first.timeout_expected = 1;
    for (int i = 0; i < 1000 && west_agent.withheld.size() == 0; i++) @(posedge noc_clk);
    west_agent.withhold_responses = 0;
    pulse_noc_reset(20);
    repeat (100) @(posedge noc_clk);
    configure_map();
    set_all_routers(SIDE_EAST, 12'h043, 32'd1);
    void'(fab_agent[0].read(4'd6, stim.address_of(REGION_WEST, 0, 61), 1));
    for (int i = 0; i < 1000 && west_agent.owed.size() == 0; i++) @(posedge noc_clk);
    response = west_agent.withheld.pop_front();
    answer_first(response);
    wait_quiet(4000, "late response after noc_rst_n");

    // A's response is late and the port's tags come round to A's again: A's tag is retired
    // until its response comes or the drain time (16 time-outs) has passed, so B must get
    // another tag, and A's late response must not reach B.
    set_all_routers(SIDE_EAST, 12'h043, 32'd16);
    west_agent.withhold_responses = 1;
    first = fab_agent[0].read(4'd5, stim.address_of(REGION_WEST, 0, 50), 1);
    first.timeout_expected = 1;
    for (int i = 0; i < 1000 && west_agent.withheld.size() == 0; i++) @(posedge noc_clk);
    west_agent.withhold_responses = 0;
    first_tag = west_agent.withheld[0].tag;
    $display("%0t: response to tag %0h held at the west neighbour", $time, first_tag);

    // 8,191 packets more from fab0, 64 lines a burst
    for (int n = 0; n < 128; n++)
      void'(fab_agent[0].read(4'(n % 3), stim.address_of(REGION_LOCAL, 0, 64 * n), n < 127 ? 127 : 125));
    wait_quiet(60000, "8,191 reads");
    west_agent.response_delay_min = 300;
    west_agent.response_delay_max = 300;
    void'(fab_agent[0].read(4'd5, stim.address_of(REGION_WEST, 0, 51), 1));
    for (int i = 0; i < 1000 && west_agent.owed.size() == 0; i++) @(posedge noc_clk);
    $display("%0t: B reached the west neighbour with tag %0h, A's late response follows at once", $time,
             west_agent.owed.size() > 0 ? west_agent.owed[0].tag : 13'h0);
    response = west_agent.withheld.pop_front();
    answer_first(response);
    wait_quiet(4000, "B after A's late response");
    west_agent.response_delay_min = 4;
    west_agent.response_delay_max = 30;
  endtask

  // fab_rst_n while a request's response is lost, with FAB_TIMEOUT off. The port must come
  // back once the drain time (4,096 cycles) has passed.
  task automatic test_reset_drain();
    axi_txn lost;
    axi_txn after;
    int cycles;
    reset_all();
    configure_map();
    west_agent.withhold_responses = 1;
    lost = fab_agent[0].read(4'd4, stim.address_of(REGION_WEST, 0, 70), 1);
    for (int i = 0; i < 1000 && west_agent.withheld.size() == 0; i++) @(posedge noc_clk);
    west_agent.withheld.delete();
    west_agent.withhold_responses = 0;
    pulse_fab_reset(16);
    after = fab_agent[0].read(4'd5, stim.address_of(REGION_LOCAL, 0, 71), 1);
    for (cycles = 0; cycles < 4096 + 2000 && !after.done; cycles++) @(posedge noc_clk);
    if (!after.done) begin
      fail($sformatf("fab0 took no burst for %0d cycles after fab_rst_n, held by a request whose response was lost", cycles));
      stim.report_state();
    end else begin
      $display("%0t: fab0 answered a read %0d cycles after fab_rst_n", $time, cycles);
    end
    void'(fab_agent[1].read(4'd5, stim.address_of(REGION_LOCAL, 1, 72), 1));
    wait_quiet(4000, "after fab_rst_n with a lost response");
  endtask

  // Route change toward a destination
  //
  // Within the rule, the route to the memory changes only when nothing is outstanding to it.
  // With +unsafe, the review's case: fab0's read A and write W1 wait at router 0's memory
  // port while the controller takes no command, the route to the memory is changed to the
  // inner link, and read B and write W2 with the same ID reach the memory through router 1
  // first. The model must report the change as breaking the rule.
  task automatic test_route_change();
    axi_txn t;
    logic [39:0] line_a = stim.address_of(REGION_LOCAL, 0, 760);
    logic [39:0] line_b = stim.address_of(REGION_LOCAL, 0, 761);
    reset_all();
    configure_map();

    t = fab_agent[0].write(4'd3, line_a, 1);
    wait_done(t, 2000, "first write");
    stim.config_write(SIDE_EAST, 0, 12'(MEM_NODE), 32'(PORT_INNER));
    wait_sent(1000);
    void'(fab_agent[0].write(4'd3, line_a, 1));
    void'(fab_agent[0].read(4'd3, line_b, 1));
    void'(fab_agent[1].write(4'd3, line_b, 1));
    wait_quiet(3000, "after a route change with nothing outstanding");
    void'(fab_agent[0].read(4'd3, line_a, 1));
    wait_quiet(3000, "read after the route change");
    stim.config_write(SIDE_EAST, 0, 12'(MEM_NODE), 32'(PORT_MEM));
    wait_sent(1000);
    if (!$test$plusargs("unsafe")) return;

    mc_agent.ready_percent = 0;
    for (int n = 0; n < 8; n++) void'(stim.neighbour_memory(SIDE_WEST, 0, 770 + n));
    repeat (200) @(posedge noc_clk);
    void'(fab_agent[0].read(4'd3, line_a, 1));
    void'(fab_agent[0].write(4'd3, line_b, 1));
    repeat (100) @(posedge noc_clk);
    stim.config_write(SIDE_EAST, 0, 12'(MEM_NODE), 32'(PORT_INNER));
    wait_sent(1000);
    void'(fab_agent[0].read(4'd3, line_b, 1));
    void'(fab_agent[0].write(4'd3, line_b, 1));
    repeat (200) @(posedge noc_clk);
    mc_agent.ready_percent = 100;
    wait_quiet(4000, "route changed with requests outstanding");
  endtask

  // Retired tags
  //
  // The drain time is 4,096 cycles both with FAB_TIMEOUT 1 and with FAB_TIMEOUT 0, which
  // noc_rst_n restores, so one bound serves every case below. A retired slot is counted
  // down in half drain times and a port must be back within one and a half.
  localparam int DRAIN_CYCLES = 4096;
  localparam int COMEBACK_CYCLES = DRAIN_CYCLES * 3 / 2;
  localparam int TIMEOUT_MIN = 256;
  localparam int TIMEOUT_MAX = 256 + 512;

  // The time-out is timed from the head, so the AXI side adds both crossings and the
  // register slices, as timeout_case allows
  localparam int CROSSING_CYCLES = 120;

  function automatic longint noc_cycle();
    return longint'($realtime / noc_period);
  endfunction

  function automatic longint cycles_between(longint from_ns, longint to_ns);
    return longint'(real'(to_ns - from_ns) / noc_period);
  endfunction

  function automatic longint cycles_since(longint from_cycle, longint time_ns);
    return longint'(real'(time_ns) / noc_period) - from_cycle;
  endfunction

  function automatic bit answered_with(axi_txn t, logic [1:0] status);
    if (!t.done || t.lines.size() == 0) return 0;
    foreach (t.lines[k]) if (!t.lines[k].response_seen || t.lines[k].response_status != status) return 0;
    return 1;
  endfunction

  // Waits for a read until a bound counted from a given cycle, and checks OKAY
  task automatic wait_comeback(axi_txn t, longint from_cycle, string what, output bit answered);
    while (!t.done && noc_cycle() - from_cycle < COMEBACK_CYCLES) @(posedge noc_clk);
    answered = t.done;
    if (!t.done) begin
      fail($sformatf("%s not answered %0d cycles after %s", t.describe(), COMEBACK_CYCLES, what));
      stim.report_state();
      return;
    end
    if (!answered_with(t, ST_OKAY)) fail($sformatf("%s after %s not answered OKAY", t.describe(), what));
    $display("%0t: fab%0d took the read %0d cycles and answered it %0d cycles after %s (bound %0d)", $time, t.port,
             cycles_since(from_cycle, t.issue_time),
             cycles_since(from_cycle, t.done_time), what, COMEBACK_CYCLES);
  endtask

  // Waits until every read of a list is answered, counting from a given cycle
  task automatic wait_all_done(axi_txn reads[$], longint from_cycle, int bound, string what, output bit answered);
    int open;
    do begin
      open = 0;
      foreach (reads[i]) open += int'(!reads[i].done);
      if (open > 0) @(posedge noc_clk);
    end while (open > 0 && noc_cycle() - from_cycle < bound);
    answered = open == 0;
    if (!answered) begin
      fail($sformatf("%s: %0d of %0d reads not answered in %0d cycles", what, open, reads.size(), bound));
      stim.report_state();
    end
  endtask

  function automatic void check_all_slverr(axi_txn reads[$], string what);
    foreach (reads[i]) begin
      if (!answered_with(reads[i], ST_SLVERR)) fail($sformatf("%s: %s not answered SLVERR", what, reads[i].describe()));
    end
  endfunction

  task automatic wait_east_sent(int max_cycles);
    int cycles = 0;
    while (east_agent.queued() != 0 && cycles < max_cycles) begin
      @(posedge noc_clk);
      cycles++;
    end
    if (cycles >= max_cycles) fail("east neighbour queue did not drain");
    repeat (40) @(posedge noc_clk);
  endtask

  // The west memory region again after noc_rst_n, written from the east because the west
  // neighbour's queue holds answers that are not yet due
  task automatic map_west_again(int port);
    stim.config_write(SIDE_EAST, port, 12'h081, 32'h0f00_0000);
    stim.map_region(SIDE_EAST, port, 1, REGION_WEST, WEST_MEM);
    wait_east_sent(1000);
  endtask

  // Single-line reads of the west memory whose answers are lost. Each must end in SLVERR
  // from its own time-out. A time-out allows for two R beats of every read queued before
  // it at one beat per fab_clk, and the round for one AR per fab_clk besides.
  task automatic lost_round(int port, int count, int first_line, string what, output longint last_answer,
                            output bit answered);
    axi_txn reads[$];
    longint start = noc_cycle();
    longint cycles;
    longint longest = 0;
    west_agent.withhold_responses = 1;
    for (int n = 0; n < count; n++) begin
      reads.push_back(fab_agent[port].read(4'(n % 16), stim.address_of(REGION_WEST, port, first_line + n), 1));
      reads[n].timeout_expected = 1;
    end
    wait_all_done(reads, start, TIMEOUT_MAX + CROSSING_CYCLES + 8 * count, what, answered);
    west_agent.withhold_responses = 0;
    west_agent.withheld.delete();
    if (!answered) return;

    last_answer = 0;
    foreach (reads[n]) begin
      cycles = cycles_between(reads[n].issue_time, reads[n].done_time);
      if (cycles > longest) longest = cycles;
      if (cycles < TIMEOUT_MIN || cycles > TIMEOUT_MAX + CROSSING_CYCLES + 4 * n)
        fail($sformatf("%s: %s answered %0d cycles after it was taken, FAB_TIMEOUT 1 allows %0d to %0d", what,
                       reads[n].describe(), cycles, TIMEOUT_MIN, TIMEOUT_MAX + CROSSING_CYCLES + 4 * n));
      if (reads[n].done_time > last_answer) last_answer = reads[n].done_time;
    end
    check_all_slverr(reads, what);
    last_answer = longint'(real'(last_answer) / noc_period);
    $display("%0t: %s, %0d reads timed out with SLVERR, the longest %0d cycles after it was taken", $time, what, count,
             longest);
  endtask

  // Time-out, then fab_rst_n
  //
  // A read of the west memory loses its answer and times out, and fab_rst_n follows while
  // its tag is retired, which counts as in flight. The port must still take and answer a
  // read of the segment's own memory within one and a half drain times of the reset. The
  // three rounds place the reset early and short, late and long, and at random.
  task automatic test_retire_fab_reset();
    int port = 1;
    int gaps[3] = '{10, 1000, 0};
    int lows[3] = '{8, 30, 0};
    axi_txn lost;
    axi_txn after;
    longint cycles;
    longint released;
    bit answered;
    gaps[2] = random_range(10, 1000);
    lows[2] = random_range(8, 30);
    reset_all();
    configure_map();
    stim.config_write(SIDE_EAST, port, 12'h043, 32'd1);
    wait_sent(1000);

    for (int round = 0; round < 3; round++) begin
      west_agent.withhold_responses = 1;
      lost = fab_agent[port].read(4'(round), stim.address_of(REGION_WEST, port, 80 + round), 0);
      lost.timeout_expected = 1;
      wait_done(lost, TIMEOUT_MAX + CROSSING_CYCLES, "read whose answer is lost");
      west_agent.withhold_responses = 0;
      west_agent.withheld.delete();
      if (!lost.done) return;
      cycles = cycles_between(lost.issue_time, lost.done_time);
      if (!answered_with(lost, ST_SLVERR)) fail($sformatf("round %0d: the lost read was not answered SLVERR", round));
      if (cycles < TIMEOUT_MIN || cycles > TIMEOUT_MAX + CROSSING_CYCLES)
        fail($sformatf("round %0d: time-out after %0d cycles, FAB_TIMEOUT 1 allows %0d to %0d", round, cycles,
                       TIMEOUT_MIN, TIMEOUT_MAX + CROSSING_CYCLES));
      $display("%0t: round %0d, time-out %0d cycles after the read was taken, fab_rst_n %0d cycles later for %0d fab_clk cycles",
               $time, round, cycles, gaps[round], lows[round]);

      repeat (gaps[round]) @(posedge noc_clk);
      pulse_fab_reset(lows[round]);
      released = noc_cycle();
      after = fab_agent[port].read(4'(8 + round), stim.address_of(REGION_LOCAL, port, 90 + round), 0);
      wait_comeback(after, released, "fab_rst_n that followed a time-out", answered);
      if (!answered) return;
      wait_quiet(2000, $sformatf("round %0d", round));
    end

    // The west memory answers again, and must see no tag that the lost reads still hold
    void'(fab_agent[port].read(4'd12, stim.address_of(REGION_WEST, port, 95), 1));
    wait_quiet(3000, "west memory after the rounds");
  endtask

  // Two rounds of time-outs
  //
  // 32 reads of the west memory time out, which retires every slot of the port, and a
  // second round of 32 retires each slot again while its first count still runs. A read of
  // the segment's memory must be answered within one and a half drain times of the second
  // round's last time-out. With noc_reset_after set, the second round is cut by noc_rst_n
  // instead, with its answers due 3,000 cycles later, so they come while the tags are retired.
  task automatic test_retire_rounds(bit noc_reset_after);
    int port = 2;
    axi_txn reads[$];
    axi_txn after;
    longint last_answer;
    longint start;
    bit answered;
    reset_all();
    configure_map();
    stim.config_write(SIDE_EAST, port, 12'h043, 32'd1);
    wait_sent(1000);

    lost_round(port, 32, 100, "first round", last_answer, answered);
    if (!answered) return;

    if (!noc_reset_after) begin
      lost_round(port, 32, 140, "second round", last_answer, answered);
      if (!answered) return;
      after = fab_agent[port].read(4'd5, stim.address_of(REGION_LOCAL, port, 180), 1);
      wait_comeback(after, last_answer, "the second round's last time-out", answered);
      if (!answered) return;
      wait_quiet(2000, "two rounds of time-outs");
      return;
    end

    // The requests reach the west memory well inside the time-out, so noc_rst_n cuts all 32
    west_agent.response_delay_min = 3000;
    west_agent.response_delay_max = 3000;
    for (int n = 0; n < 32; n++)
      reads.push_back(fab_agent[port].read(4'(n % 16), stim.address_of(REGION_WEST, port, 140 + n), 1));
    for (int i = 0; i < 1000 && west_agent.owed.size() < 32; i++) @(posedge noc_clk);
    if (west_agent.owed.size() < 32) begin
      fail($sformatf("%0d of 32 reads reached the west memory, so noc_rst_n would not cut 32", west_agent.owed.size()));
      return;
    end
    pulse_noc_reset(20);
    start = noc_cycle();
    after = fab_agent[port].read(4'd5, stim.address_of(REGION_LOCAL, port, 180), 1);
    wait_all_done(reads, start, COMEBACK_CYCLES, "reads cut by noc_rst_n", answered);
    if (!answered) return;
    check_all_slverr(reads, "reads cut by noc_rst_n");
    wait_comeback(after, start, "noc_rst_n on twice retired slots", answered);
    if (!answered) return;
    wait_quiet(4000, "late answers after noc_rst_n");
    west_agent.response_delay_min = 4;
    west_agent.response_delay_max = 30;
  endtask

  // Two resets of the network side
  //
  // 32 reads of the west memory, whose answers come 400 cycles late, are cut by noc_rst_n,
  // which retires every slot. 32 more are cut by a second noc_rst_n 400 cycles after the
  // first, while the first counts still run. A read must then be answered within one and a
  // half drain times of the second reset.
  task automatic test_retire_two_resets();
    int port = 0;
    axi_txn first[$];
    axi_txn second[$];
    axi_txn after;
    longint first_reset;
    longint second_reset;
    longint reached;
    bit answered;
    reset_all();
    configure_map();
    west_agent.response_delay_min = 400;
    west_agent.response_delay_max = 400;

    for (int n = 0; n < 32; n++)
      first.push_back(fab_agent[port].read(4'(n % 16), stim.address_of(REGION_WEST, port, 200 + n), 1));
    for (int i = 0; i < 1000 && west_agent.owed.size() < 32; i++) @(posedge noc_clk);
    if (west_agent.owed.size() < 32) begin
      fail($sformatf("%0d of 32 reads reached the west memory before the first noc_rst_n", west_agent.owed.size()));
      return;
    end
    first_reset = noc_cycle();
    pulse_noc_reset(20);

    map_west_again(port);
    reached = west_agent.packets_received;
    for (int n = 0; n < 32; n++)
      second.push_back(fab_agent[port].read(4'(n % 16), stim.address_of(REGION_WEST, port, 240 + n), 1));
    while (noc_cycle() - first_reset < 400) @(posedge noc_clk);
    reached = west_agent.packets_received - reached;
    $display("%0t: %0d of 32 reads reached the west memory between the resets", $time, reached);
    if (reached < 32) begin
      fail($sformatf("%0d of 32 reads reached the west memory before the second noc_rst_n, so it would not retire every slot",
                     reached));
      return;
    end
    second_reset = noc_cycle();
    pulse_noc_reset(20);
    after = fab_agent[port].read(4'd7, stim.address_of(REGION_LOCAL, port, 280), 1);

    wait_all_done(first, second_reset, COMEBACK_CYCLES, "reads cut by the first noc_rst_n", answered);
    if (!answered) return;
    check_all_slverr(first, "reads cut by the first noc_rst_n");
    wait_all_done(second, second_reset, COMEBACK_CYCLES, "reads cut by the second noc_rst_n", answered);
    if (!answered) return;
    check_all_slverr(second, "reads cut by the second noc_rst_n");
    wait_comeback(after, second_reset, "the second noc_rst_n", answered);
    if (!answered) return;
    wait_quiet(2000, "late answers after two resets");
    west_agent.response_delay_min = 4;
    west_agent.response_delay_max = 30;
  endtask

  // A 64-line burst cut by noc_rst_n
  //
  // ARLEN 127 reads a whole 4 KB page, 64 packets, twice as many as the port has slots, so
  // the adapter is still splitting the burst when noc_rst_n comes. The burst must be answered
  // in full and the next read as well, both within one and a half drain times of the reset.
  // The west memory answers 400 cycles late, and then the controller takes 400 mc_clk
  // cycles a read.
  task automatic test_retire_long_burst();
    int port = 3;
    axi_txn burst;
    axi_txn after;
    axi_txn cut[$];
    longint commands;
    longint released;
    int failed_lines;
    bit answered;
    reset_all();
    configure_map();

    for (int remote = 1; remote >= 0; remote--) begin
      if (remote) begin
        west_agent.response_delay_min = 400;
        west_agent.response_delay_max = 400;
        commands = west_agent.packets_received;
      end else begin
        mc_agent.latency_min = 400;
        mc_agent.latency_max = 400;
        commands = mc_agent.read_commands;
      end
      burst = fab_agent[port].read(4'(remote), stim.address_of(remote ? REGION_WEST : REGION_LOCAL, port, 64 * (4 + remote)),
                                   127);
      for (int i = 0; i < 2000 && (remote ? west_agent.packets_received : mc_agent.read_commands) - commands < 16; i++)
        @(posedge noc_clk);
      commands = (remote ? west_agent.packets_received : mc_agent.read_commands) - commands;
      if (commands < 16 || burst.done) begin
        fail($sformatf("%s burst: %0d lines out and done %0d, so noc_rst_n would not cut it", remote ? "remote" : "local",
                       commands, burst.done));
        return;
      end
      pulse_noc_reset(20);
      released = noc_cycle();
      after = fab_agent[port].read(4'd7, stim.address_of(REGION_LOCAL, port, 300 + remote), 1);

      cut.delete();
      cut.push_back(burst);
      wait_all_done(cut, released, COMEBACK_CYCLES, "burst cut by noc_rst_n", answered);
      if (!answered) return;
      failed_lines = 0;
      foreach (burst.lines[k]) failed_lines += int'(burst.lines[k].response_status != ST_OKAY);
      $display("%0t: %s burst cut after %0d lines had left, answered %0d cycles after noc_rst_n with %0d of 64 lines SLVERR",
               $time, remote ? "remote" : "local", commands, cycles_since(released, burst.done_time),
               failed_lines);
      wait_comeback(after, released, "noc_rst_n inside a 64-line burst", answered);
      if (!answered) return;
      wait_quiet(4000, $sformatf("%s burst cut by noc_rst_n", remote ? "remote" : "local"));
      west_agent.response_delay_min = 4;
      west_agent.response_delay_max = 30;
      mc_agent.latency_min = 6;
      mc_agent.latency_max = 40;
    end
  endtask

  // Retired tags across a reset of each side
  //
  // Reads of the west memory leave the port and the west memory holds their answers. With
  // timed_out set, one read is retired by its time-out (FAB_TIMEOUT 2) and both resets
  // follow. Otherwise the first reset cuts four reads. The two resets come one after the
  // other, in the order given. New reads of the same region must then leave with tags that
  // are not live, get their own data, and be answered within one and a half drain times
  // of the later reset. The held answers are sent one cycle after the first new read
  // reaches the west memory, so that they meet the new reads at the port. The model fails
  // a tag that is sent again while its answer is still due.
  //
  // The other timings bring the resets together or nearly so (see overlap_resets). A time-out
  // retired tag must then stay out of use for the drain time of FAB_TIMEOUT 2 (8,192 cycles)
  // from its SLVERR answer. The bound on the new reads counts from the later release.
  //
  // A held answer is sent at the latest 256 cycles before 4,096 cycles have passed since
  // its request, even if no new read has left by then. 4,096 cycles is the drain time while
  // noc_rst_n has cleared FAB_TIMEOUT, so a later answer would break the rule that every
  // packet stays in the network no longer than the drain time.
  localparam int HELD_ANSWER_MARGIN = 256;

  task automatic test_retire_both_resets(bit timed_out, bit noc_first, int timing = RESETS_APART, int phase = -1);
    int port = timed_out ? 1 : 2;
    int held_count = timed_out ? 1 : 4;
    int drain = timed_out ? 2 * DRAIN_CYCLES : DRAIN_CYCLES;
    int bound = drain * 3 / 2;
    string first_name = noc_first ? "noc_rst_n" : "fab_rst_n";
    string second_name = noc_first ? "fab_rst_n" : "noc_rst_n";
    string later_name = timing == RESETS_APART ? second_name : "the later release";
    int settle;
    int first_low;
    int gap;
    int second_low;
    axi_txn old_reads[$];
    axi_txn new_reads[$];
    noc_request retired[$];
    noc_request request;
    bit checked[4];
    bit tag_checked[4];
    longint released;
    longint retired_cycle;
    longint cycles;
    longint answer_by;
    int first_reached = -1;
    int open;
    bit held_sent;
    settle = random_range(10, 200);
    first_low = random_range(8, 30);
    gap = random_range(50, 300);
    second_low = random_range(8, 30);
    reset_all();
    configure_map();
    if (timed_out) begin
      stim.config_write(SIDE_EAST, port, 12'h043, 32'd2);
      wait_sent(1000);
    end

    // Reads whose answers are held
    west_agent.withhold_responses = 1;
    for (int n = 0; n < held_count; n++) begin
      old_reads.push_back(fab_agent[port].read(4'(n), stim.address_of(REGION_WEST, port, 320 + n), 0));
      old_reads[n].timeout_expected = timed_out;
    end
    for (int i = 0; i < 1000 && west_agent.withheld.size() < held_count; i++) @(posedge noc_clk);
    west_agent.withhold_responses = 0;
    if (west_agent.withheld.size() < held_count) begin
      fail($sformatf("%0d of %0d reads reached the west memory, so no tag of fab%0d was live", west_agent.withheld.size(),
                     held_count, port));
      return;
    end
    foreach (old_reads[n]) begin
      retired.push_back(old_reads[n].lines[0]);
      $display("%0t: read of line %0h left fab%0d with tag %0h, its answer held", $time, retired[n].line_address, port,
               retired[n].wire_tag);
    end

    if (timed_out) begin
      wait_done(old_reads[0], 1024 + CROSSING_CYCLES, "read whose answer is held");
      if (!old_reads[0].done) return;
      retired_cycle = west_agent.cycle;
      cycles = cycles_between(old_reads[0].issue_time, old_reads[0].done_time);
      if (!answered_with(old_reads[0], ST_SLVERR)) fail("the read whose answer is held was not answered SLVERR");
      if (cycles < 512 || cycles > 1024 + CROSSING_CYCLES)
        fail($sformatf("time-out after %0d cycles, FAB_TIMEOUT 2 allows 512 to %0d", cycles, 1024 + CROSSING_CYCLES));
      $display("%0t: time-out %0d cycles after the read was taken, tag %0h retired", $time, cycles, retired[0].wire_tag);
    end

    // Both resets
    if (timing != RESETS_APART) begin
      overlap_resets(timing, settle, phase);
    end else begin
      $display("%0t: %s %0d cycles later for %0d cycles, then %s %0d cycles after it for %0d cycles", $time, first_name,
               settle, first_low, second_name, gap, second_low);
      repeat (settle) @(posedge noc_clk);
      if (noc_first) pulse_noc_reset(first_low);
      else pulse_fab_reset(first_low);
      repeat (gap) @(posedge noc_clk);

      // fab_rst_n drops the answers that are still queued, so only those given are checked
      if (noc_first) begin
        foreach (old_reads[n]) begin
          if (old_reads[n].done && !answered_with(old_reads[n], ST_SLVERR))
            fail($sformatf("%s cut by noc_rst_n not answered SLVERR", old_reads[n].describe()));
        end
        pulse_fab_reset(second_low);
      end else begin
        pulse_noc_reset(second_low);
      end
    end
    released = noc_cycle();

    // Same region again
    if (timed_out) stim.config_write(SIDE_EAST, port, 12'h043, 32'd2);
    map_west_again(port);
    west_agent.response_delay_min = 400;
    west_agent.response_delay_max = 400;
    for (int n = 0; n < 4; n++)
      new_reads.push_back(fab_agent[port].read(4'(8 + n), stim.address_of(REGION_WEST, port, 330 + n), 0));

    // Held answers behind the first new read
    answer_by = retired[0].wire_cycle + DRAIN_CYCLES - HELD_ANSWER_MARGIN;
    do begin
      @(posedge noc_clk);
      foreach (new_reads[n]) begin
        if (first_reached < 0 && new_reads[n].lines.size() > 0 && new_reads[n].lines[0].wire_cycle >= 0) first_reached = n;
      end
      if (!held_sent && (first_reached >= 0 || west_agent.cycle >= answer_by)) begin
        if (first_reached >= 0) begin
          @(posedge noc_clk);
          request = new_reads[first_reached].lines[0];
          $display("%0t: first new read reached the west memory with tag %0h, %0d cycles after %s", $time,
                   request.wire_tag, noc_cycle() - released, later_name);
          $display("%0t: held answers sent %0d cycles after their first request", $time,
                   west_agent.cycle - retired[0].wire_cycle);
        end else begin
          $display("%0t: no new read out yet, held answers sent %0d cycles after their first request", $time,
                   west_agent.cycle - retired[0].wire_cycle);
        end
        for (int i = west_agent.withheld.size() - 1; i >= 0; i--) answer_first(west_agent.withheld[i]);
        west_agent.withheld.delete();
        held_sent = 1;
      end

      // The timed-out tag out again
      foreach (new_reads[n]) begin
        if (!timed_out || tag_checked[n] || new_reads[n].lines.size() == 0 || new_reads[n].lines[0].wire_cycle < 0) continue;
        tag_checked[n] = 1;
        request = new_reads[n].lines[0];
        if (request.wire_tag != retired[0].wire_tag) continue;
        if (request.wire_cycle - retired_cycle < drain)
          fail($sformatf("fab%0d sent retired tag %0h again %0d cycles after its time-out, within the drain time of %0d cycles",
                         port, request.wire_tag, request.wire_cycle - retired_cycle, drain));
        else
          $display("%0t: tag %0h sent again %0d cycles after its time-out, %0d after %s (drain time %0d)", $time,
                   request.wire_tag, request.wire_cycle - retired_cycle, noc_cycle() - released, later_name, drain);
      end

      foreach (new_reads[n]) begin
        if (!new_reads[n].done || checked[n]) continue;
        checked[n] = 1;
        request = new_reads[n].lines[0];
        if (answered_with(new_reads[n], ST_OKAY) && (request.wire_response == null || request.wire_response.flits_sent == 0))
          fail($sformatf("read answered with another read's data: %s answered OKAY before the west memory sent its own",
                         new_reads[n].describe()));
      end

      open = 0;
      foreach (new_reads[n]) open += int'(!new_reads[n].done);
    end while (open > 0 && noc_cycle() - released < bound);

    if (open > 0) begin
      fail($sformatf("fab%0d not back within %0d cycles of %s, one and a half drain times: %0d of %0d new reads unanswered",
                     port, bound, later_name, open, new_reads.size()));
      stim.report_state();
      return;
    end
    foreach (new_reads[n]) begin
      if (!answered_with(new_reads[n], ST_OKAY))
        fail($sformatf("%s after %s and %s not answered OKAY", new_reads[n].describe(), first_name, second_name));
    end
    $display("%0t: new reads answered, the last %0d cycles after %s (bound %0d)", $time, noc_cycle() - released,
             later_name, bound);
    if (!held_sent) begin
      fail("the held answers were never sent, so their drop went unchecked");
      return;
    end

    wait_quiet(4000, $sformatf("held answers after %s and %s", first_name, second_name));
    foreach (retired[i]) begin
      if (retired[i].wire_response.flits_sent != retired[i].wire_response.flits.size())
        fail($sformatf("the held answer to tag %0h never left the west memory, so its drop went unchecked",
                       retired[i].wire_tag));
    end
    west_agent.response_delay_min = 4;
    west_agent.response_delay_max = 30;
  endtask

  // Resets of both sides that overlap or nearly touch
  //
  // Each timing is drawn from the run's seed:
  //
  // * OVERLAP_FAB_FIRST: fab_rst_n low for 16 to 30 cycles, noc_rst_n (8 to 30) asserted 2 to 6
  //   fab_clk cycles before fab_rst_n rises.
  // * OVERLAP_NOC_FIRST: noc_rst_n low for 24 to 60 cycles, fab_rst_n (8 to 30) asserted 2 to 6
  //   fab_clk cycles before noc_rst_n rises.
  // * FAB_AFTER_NOC_RELEASE and FAB_AT_NOC_RELEASE: noc_rst_n (8 to 30), then fab_rst_n (8 to
  //   30) one noc_clk cycle after its rise or in the same cycle, so the pins are never low together.
  // * RESETS_TOGETHER: both asserted in one cycle, fab_rst_n for 8 to 30 cycles and noc_rst_n
  //   for twice as many noc_clk cycles or up to 30 more.
  //
  // phase, where given, places the rise of noc_rst_n while fab_clk is low (0) or high (1).
  localparam real FAB_PERIOD = 2.0;

  realtime noc_rst_fall;
  realtime noc_rst_rise;
  realtime fab_rst_fall;
  realtime fab_rst_rise;

  always @(negedge noc_rst_n) noc_rst_fall = $realtime;
  always @(posedge noc_rst_n) noc_rst_rise = $realtime;
  always @(negedge fab_rst_n) fab_rst_fall = $realtime;
  always @(posedge fab_rst_n) fab_rst_rise = $realtime;

  task automatic overlap_resets(int timing, int settle, int phase);
    int fab_low;
    int noc_low;
    int lead = 0;
    bit rise_level;
    bit placed;
    real apart;
    case (timing)
      OVERLAP_FAB_FIRST: begin
        fab_low = random_range(16, 30);
        noc_low = random_range(8, 30);
        lead = random_range(2, 6);
      end
      OVERLAP_NOC_FIRST: begin
        noc_low = random_range(24, 60);
        fab_low = random_range(8, 30);
        lead = random_range(2, 6);
      end
      RESETS_TOGETHER: begin
        fab_low = random_range(8, 30);
        noc_low = random_range(2 * fab_low, 2 * fab_low + 30);
      end
      default: begin
        noc_low = random_range(8, 30);
        fab_low = random_range(8, 30);
      end
    endcase
    $display("%0t: resets %0d cycles later, noc_rst_n for %0d cycles, fab_rst_n for %0d cycles", $time, settle, noc_low,
             fab_low);
    repeat (settle) @(posedge noc_clk);

    case (timing)
      OVERLAP_FAB_FIRST: fork
        pulse_fab_reset(fab_low);
        begin
          @(negedge fab_clk);
          repeat (fab_low - lead) @(negedge fab_clk);
          pulse_noc_reset(noc_low, 1);
        end
      join
      OVERLAP_NOC_FIRST: fork
        pulse_noc_reset(noc_low);
        begin
          @(negedge noc_clk);
          repeat (noc_low - 2 * lead) @(negedge noc_clk);
          pulse_fab_reset(fab_low, 1);
        end
      join
      RESETS_TOGETHER: fork
        pulse_noc_reset(noc_low);
        begin
          @(negedge noc_clk);
          pulse_fab_reset(fab_low, 1);
        end
      join
      default: begin
        // noc_rst_n rises noc_low + 1 falling edges of noc_clk after this one
        @(negedge noc_clk);
        if (phase >= 0)
          while ((fab_clk ^ 1'((noc_low + 1) % 2)) != 1'(phase)) @(negedge noc_clk);
        pulse_noc_reset(noc_low);
        rise_level = fab_clk;
        if (timing == FAB_AFTER_NOC_RELEASE) @(negedge noc_clk);
        pulse_fab_reset(fab_low, 1);
      end
    endcase

    // The edge monitors run after this process in the time step of the last edge
    #0;
    $display("%0t: noc_rst_n low from %0.2f to %0.2f ns, fab_rst_n from %0.2f to %0.2f ns", $time, noc_rst_fall,
             noc_rst_rise, fab_rst_fall, fab_rst_rise);

    // The bench placed the pins as the case asks
    case (timing)
      OVERLAP_FAB_FIRST: begin
        apart = (fab_rst_rise - noc_rst_fall) / FAB_PERIOD;
        placed = apart >= 2.0 && apart <= 6.0;
      end
      OVERLAP_NOC_FIRST: begin
        apart = (noc_rst_rise - fab_rst_fall) / FAB_PERIOD;
        placed = apart >= 2.0 && apart <= 6.0;
      end
      FAB_AFTER_NOC_RELEASE: placed = fab_rst_fall - noc_rst_rise == noc_period;
      FAB_AT_NOC_RELEASE: placed = fab_rst_fall == noc_rst_rise;
      default: placed = fab_rst_fall == noc_rst_fall;
    endcase
    if (phase >= 0 && rise_level != 1'(phase)) placed = 0;
    if (!placed) fail("bench: the resets were not placed as the case asks");
  endtask

  // fab_rst_n just after noc_rst_n rises, with that rise at each phase of fab_clk
  task automatic test_retire_near_release(int timing);
    string level;
    for (int phase = 0; phase < 2; phase++) begin
      level = phase ? "high" : "low";
      $display("%0t: trial with fab_clk %s as noc_rst_n rises", $time, level);
      test_retire_both_resets(1, 1, timing, phase);
    end
  endtask

  // A tag retired by fab_rst_n after the tag counter has come round
  //
  // A read of the west memory holds slot 4 of fab2 and its answer is held. fab_rst_n retires
  // its tag T, and noc_rst_n follows, because fab_rst_n alone keeps the port fenced until
  // that answer comes. The network side forgets T in its reset, so from then on only the
  // fabric side's record keeps T out of use. With FAB_TIMEOUT 16 the drain time is 65,536
  // cycles, while fab2 comes round all 8,192 tags in about 41,000. The held answer is sent
  // as soon as the west memory sees T again or a tag past it. T must not be sent again, and
  // no read may take the held answer's data. Reads from the tag before T's place on are
  // answered 300 cycles late, so that a read answered with the held answer finishes before
  // its own answer leaves.
  localparam int WRAP_TIMEOUT = 16;
  localparam int WRAP_SLOT = 4;
  localparam int TAG_COUNT = 8192;
  localparam int WRAP_AHEAD = 64;

  task automatic test_retire_tag_wrap();
    int port = 2;
    longint drain = longint'(DRAIN_CYCLES) * WRAP_TIMEOUT;
    int settle;
    int fab_low;
    int gap;
    int noc_low;
    axi_txn probe;
    axi_txn reads[$];
    bit checked[$];
    noc_packet held;
    noc_request request;
    logic [12:0] retired_tag;
    logic [12:0] last_tag;
    longint held_cycle;
    longint retired_cycle;
    longint answer_by;
    longint travelled = 0;
    longint release_cycle = 0;
    int arrived = 0;
    int answered = 0;
    int line = 1024;
    bit released = 0;
    settle = random_range(10, 200);
    fab_low = random_range(8, 30);
    gap = random_range(50, 300);
    noc_low = random_range(8, 30);
    reset_all();
    configure_map();
    stim.config_write(SIDE_EAST, port, 12'h043, 32'(WRAP_TIMEOUT));
    wait_sent(1000);

    // Reads of the west memory until one holds slot 4
    west_agent.withhold_responses = 1;
    for (int n = 0; n < 64 && held == null; n++) begin
      probe = fab_agent[port].read(4'd1, stim.address_of(REGION_WEST, port, 400 + n), 1);
      for (int i = 0; i < 1000 && west_agent.withheld.size() == 0; i++) @(posedge noc_clk);
      if (west_agent.withheld.size() == 0) break;
      if (west_agent.withheld[0].tag[4:0] == 5'(WRAP_SLOT)) begin
        held = west_agent.withheld.pop_front();
      end else begin
        west_agent.release_withheld();
        wait_done(probe, 1000, "read ahead of slot 4");
      end
    end
    west_agent.withhold_responses = 0;
    if (held == null) begin
      fail($sformatf("no read of fab%0d reached the west memory on slot %0d", port, WRAP_SLOT));
      return;
    end
    retired_tag = held.tag;
    held_cycle = probe.lines[0].wire_cycle;
    $display("%0t: read of line %0h left fab%0d with tag %0h, its answer held", $time, probe.lines[0].line_address, port,
             retired_tag);

    // fab_rst_n retires T, noc_rst_n clears the network side
    $display("%0t: fab_rst_n %0d cycles later for %0d cycles, then noc_rst_n %0d cycles after it for %0d cycles", $time,
             settle, fab_low, gap, noc_low);
    repeat (settle) @(posedge noc_clk);
    retired_cycle = west_agent.cycle;
    pulse_fab_reset(fab_low);
    repeat (gap) @(posedge noc_clk);
    pulse_noc_reset(noc_low);

    // noc_rst_n clears FAB_TIMEOUT. It is written again while the held answer is still far
    // younger than 4,096 cycles, so that answer stays within the drain time in force.
    stim.config_write(SIDE_EAST, port, 12'h043, 32'(WRAP_TIMEOUT));
    map_west_again(port);

    // Round the tag space
    answer_by = held_cycle + drain - HELD_ANSWER_MARGIN;
    last_tag = retired_tag;
    do begin
      while (!released && reads.size() - arrived < WRAP_AHEAD) begin
        reads.push_back(fab_agent[port].read(4'(reads.size() % 16), stim.address_of(REGION_WEST, port, line++), 1));
        checked.push_back(1'b0);
      end
      @(posedge noc_clk);

      // Tags as the west memory sees them
      while (arrived < reads.size()) begin
        if (reads[arrived].lines.size() == 0) break;
        request = reads[arrived].lines[0];
        if (request.wire_cycle < 0 && !reads[arrived].done) break;
        arrived++;
        if (request.wire_cycle < 0) begin
          fail($sformatf("%s never reached the west memory", reads[arrived - 1].describe()));
          continue;
        end
        travelled += longint'(13'(request.wire_tag - last_tag));
        last_tag = request.wire_tag;
        if (travelled >= TAG_COUNT - 1) begin
          west_agent.response_delay_min = 300;
          west_agent.response_delay_max = 300;
        end
        if (travelled == TAG_COUNT) begin
          if (request.wire_cycle - retired_cycle < drain)
            fail($sformatf("fab%0d sent tag %0h again %0d cycles after fab_rst_n retired it, within the drain time of %0d cycles",
                           port, retired_tag, request.wire_cycle - retired_cycle, drain));
          else
            $display("%0t: tag %0h sent again %0d cycles after fab_rst_n, past the drain time", $time, retired_tag,
                     request.wire_cycle - retired_cycle);
        end
        if (!released && travelled >= TAG_COUNT) begin
          $display("%0t: fab%0d came round to tag %0h, %0d cycles after fab_rst_n, and sent tag %0h; held answer sent",
                   $time, port, retired_tag, west_agent.cycle - retired_cycle, request.wire_tag);
          answer_first(held);
          released = 1;
          release_cycle = west_agent.cycle;
        end
      end

      // A read answered before its own answer left took another's data
      for (int n = answered; n < arrived; n++) begin
        if (checked[n] || !reads[n].done) continue;
        checked[n] = 1;
        request = reads[n].lines[0];
        if (!answered_with(reads[n], ST_OKAY))
          fail($sformatf("%s not answered OKAY", reads[n].describe()));
        else if (request.wire_response == null || request.wire_response.flits_sent == 0)
          fail($sformatf("read answered with another read's data: %s (tag %0h) answered OKAY before the west memory sent its own",
                         reads[n].describe(), request.wire_tag));
      end
      while (answered < arrived && checked[answered]) answered++;

      if (!released && west_agent.cycle >= answer_by) begin
        fail($sformatf("fab%0d came %0d of %0d tags round in %0d cycles, so the case was not reached", port, travelled,
                       TAG_COUNT, west_agent.cycle - retired_cycle));
        answer_first(held);
        released = 1;
        release_cycle = west_agent.cycle;
      end
    end while (answered < reads.size() && !(released && west_agent.cycle - release_cycle > 4000));

    if (answered < reads.size()) begin
      fail($sformatf("%0d of %0d reads of fab%0d unanswered 4,000 cycles after the held answer was sent", reads.size() - answered,
                     reads.size(), port));
      stim.report_state();
    end
    $display("%0t: %0d reads answered, the held answer went %0d cycles after its request (drain time %0d)", $time,
             reads.size(), release_cycle - held_cycle, drain);

    wait_quiet(4000, "held answer after the tags came round");
    if (held.flits_sent != held.flits.size()) fail($sformatf("the held answer to tag %0h never left the west memory", retired_tag));
    west_agent.response_delay_min = 4;
    west_agent.response_delay_max = 30;
  endtask

  // The memory outputs have no credit time-out
  //
  // Both runs set CREDIT_TIMEOUT, under which a link output fences itself, and make the
  // memory partition hold the routers' memory credits for longer than it. A memory output
  // that timed out as a link output does would stay fenced, since the partition's up bit
  // does not fall, and its router's requests to the memory would never be answered again.

  // Keeps `depth` bursts of one to max_len + 1 beats, reads and writes in turn, queued to
  // this segment's memory at every fabric port while keep_busy is set
  bit keep_busy;

  task automatic keep_ports_busy(int depth, int max_len);
    int n = 0;
    while (keep_busy) begin
      for (int p = 0; p < 4; p++) begin
        while (fab_agent[p].queued() < depth) begin
          stim.random_burst(p, REGION_LOCAL, n % 2, max_len);
          n++;
        end
      end
      @(posedge noc_clk);
    end
  endtask

  // A controller reset longer than the time-out. Routers 0 and 3, whose outer links face the
  // neighbour segments, have CREDIT_TIMEOUT 17 (272 to 288 cycles). Every fabric port keeps
  // six one- and two-beat bursts queued to this segment's memory, and the controller answers
  // reads after 2 to 60 mc_clk cycles. 800 cycles in, mc_rst_n is held low for 2,281 mc_clk
  // cycles (2,851 noc_clk cycles, below the drain time of 4,096), and the traffic goes on for
  // 3,000 cycles after it. The model allows SLVERR only for the requests outstanding at the
  // reset; every later request must be answered OKAY, and every port must drain.
  task automatic test_mem_credit_mc_reset();
    longint done_at_release[4];
    reset_all();
    configure_map();
    stim.config_write(SIDE_WEST, 0, 12'h042, 32'd17);
    stim.config_write(SIDE_WEST, 3, 12'h042, 32'd17);
    wait_sent(1000);
    mc_agent.latency_min = 2;
    mc_agent.latency_max = 60;
    keep_busy = 1;
    fork
      keep_ports_busy(6, 1);
    join_none
    repeat (800) @(posedge noc_clk);
    pulse_mc_reset(2281);
    for (int p = 0; p < 4; p++) done_at_release[p] = fab_agent[p].r_beats + fab_agent[p].b_count;
    repeat (3000) @(posedge noc_clk);
    keep_busy = 0;
    for (int p = 0; p < 4; p++) begin
      longint answers = fab_agent[p].r_beats + fab_agent[p].b_count - done_at_release[p];
      if (answers < 20) fail($sformatf("fab%0d: %0d R beats and B responses in the 3,000 cycles after mc_rst_n rose", p, answers));
    end
    wait_quiet(20000, "traffic across a controller reset longer than the credit time-out");
  endtask

  // Full load, as in the full-load run, started twelve times. All four routers have
  // CREDIT_TIMEOUT 1 (16 to 32 cycles); the neighbours take every flit at once, and a stream
  // of one-flit transit packets passes each way. Every fabric port keeps eight reads and
  // writes of one to eight beats queued to this segment's memory, so the memory partition's
  // controller port runs at its limit and the routers' memory outputs wait for credits. The
  // controller answers reads after 4 to 10 mc_clk cycles in even rounds and 4 to 40 in odd
  // ones. Each round runs 600 cycles and then drains.
  task automatic test_mem_credit_fullload();
    reset_all();
    configure_map();
    set_all_routers(SIDE_WEST, 12'h042, 32'd1);
    for (int round = 0; round < 12; round++) begin
      keep_busy = 1;
      mc_agent.latency_min = 4;
      mc_agent.latency_max = round % 2 ? 40 : 10;
      fork
        keep_ports_busy(8, 7);
        while (keep_busy) begin
          while (west_agent.queued() < 4) void'(west_agent.pass_through({SEG_ID + 3'd1, 3'(random_range(0, 7))}, 0));
          while (east_agent.queued() < 4) void'(east_agent.pass_through({SEG_ID - 3'd1, 3'(random_range(0, 7))}, 0));
          @(posedge noc_clk);
        end
      join_none
      repeat (600) @(posedge noc_clk);
      keep_busy = 0;
      wait_quiet(8000, $sformatf("full load, round %0d", round));
    end
  endtask
