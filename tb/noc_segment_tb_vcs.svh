// Four VCs on every link, in a bench built with NOC_NUM_VCS = 4

  // Each step starts from reset and a fresh map, so that packets or credits that one step
  // loses are not charged to the next
  task automatic four_vcs_restart();
    model.fab_reset();
    model.mc_reset();
    model.noc_reset();
    reset_all();
    configure_map();
  endtask

  function automatic bit east_vcs_full();
    for (int v = 0; v < NUM_VCS; v++) if (east_agent.occupancy[v] != VC_DEPTH) return 0;
    return 1;
  endfunction

  // A packet from one edge on VC v to a node beyond the far edge. The node's low two bits
  // are v, so that a source never sends to one destination on two VCs.
  function automatic void four_vcs_pass(int side, bit long_packet, int v);
    noc_neighbour agent = side == SIDE_WEST ? west_agent : east_agent;
    logic [5:0] dest = stim.far_node(1 - side);
    dest[1:0] = 2'(v);
    void'(agent.pass_through(dest, long_packet, v));
  endfunction

  // Neighbour requests to this segment's memory. Source nodes 0 and 1 send on VC 0 and nodes
  // 2 and 3 on VC 1, so that each source keeps one VC and its answers stay in order.
  function automatic void four_vcs_memory_requests(int count, inout int line);
    noc_neighbour agent;
    line_t data;
    int src_local;
    for (int side = 0; side < 2; side++) begin
      agent = side == SIDE_WEST ? west_agent : east_agent;
      for (int n = 0; n < count; n++) begin
        src_local = n % 4;
        for (int i = 0; i < 16; i++) data[32*i +: 32] = random_word();
        void'(agent.memory_request(n % 8 >= 4, stim.line_of(REGION_LOCAL, side == SIDE_WEST ? SOURCE_WEST : SOURCE_EAST, line++),
                                   data, '1, src_local, -1, 0, -1, src_local / 2));
      end
    end
  endfunction

  task automatic test_four_vcs();
    int line = 600;
    logic [31:0] enables[3] = '{32'h2, 32'hc, 32'hf};

    if (NUM_VCS != 4) begin
      fail($sformatf("test four_vcs needs a bench built with four VCs, this one has %0d", NUM_VCS));
      return;
    end

    // One five-flit packet on every VC from each edge to a node beyond the far edge. The
    // link inputs take either class on every VC, so VCs 2 and 3 carry responses here.
    four_vcs_restart();
    for (int side = 0; side < 2; side++) begin
      for (int v = 0; v < NUM_VCS; v++) four_vcs_pass(side, 1, v);
    end
    wait_quiet(3000, "one packet on every VC from each edge");

    // Every VC toward the east filled to the 16 flits that the neighbour grants, and no
    // further. Twenty flits a VC from the west also need the west input's credits back.
    four_vcs_restart();
    for (int v = 0; v < NUM_VCS; v++) east_agent.hold_credits[v] = 1;
    for (int n = 0; n < 4; n++) begin
      for (int v = 0; v < NUM_VCS; v++) four_vcs_pass(SIDE_WEST, 1, v);
    end
    for (int i = 0; i < 2000 && !east_vcs_full(); i++) @(posedge noc_clk);
    repeat (200) @(posedge noc_clk);
    for (int v = 0; v < NUM_VCS; v++) begin
      if (east_agent.occupancy[v] != VC_DEPTH)
        fail($sformatf("east link VC %0d stopped at %0d flits while its credits were held, the neighbour granted %0d", v,
                       east_agent.occupancy[v], VC_DEPTH));
      east_agent.hold_credits[v] = 0;
    end
    wait_quiet(4000, "every VC toward the east at its depth");

    // Reads and writes to this segment's memory on both request VCs from each edge, answered
    // on VC 2 plus bit 0 of dest
    four_vcs_restart();
    four_vcs_memory_requests(8, line);
    wait_quiet(4000, "memory requests on both request VCs");

    // The same with the memory partition's VC_ENABLE at VC 3 alone, which every answer takes
    four_vcs_restart();
    stim.config_write(SIDE_WEST, 4, 12'h040, 32'h8);
    wait_sent(1000);
    four_vcs_memory_requests(8, line);
    wait_quiet(4000, "memory answers with VC_ENABLE at VC 3 alone");

    // Fabric requests under each router VC_ENABLE: VC 1 alone, neither request VC (the first
    // is used) and both (bit 0 of a memory node is 0, so VC 0). Each port reads a neighbour's
    // memory, which checks the request's VC, and writes this segment's memory.
    for (int k = 0; k < 3; k++) begin
      four_vcs_restart();
      set_all_routers(SIDE_WEST, 12'h040, enables[k]);
      for (int p = 0; p < 4; p++) begin
        void'(fab_agent[p].read(4'(p), stim.address_of(p % 2 ? REGION_EAST : REGION_WEST, p, line++), 1));
        void'(fab_agent[p].write(4'(p + 4), stim.address_of(REGION_LOCAL, p, line++), 1));
      end
      wait_quiet(4000, $sformatf("fabric requests with VC_ENABLE %h", enables[k]));
    end

    // Fabric bursts to every memory, with the neighbours' packets on every VC and each
    // neighbour slow to return credits on two of them
    four_vcs_restart();
    for (int v = 0; v < NUM_VCS; v++) begin
      west_agent.drain_percent[v] = v % 2 ? 40 : 100;
      east_agent.drain_percent[v] = v % 2 ? 100 : 40;
    end
    stim.background(12, 0, 1);
    for (int n = 0; n < 48; n++) four_vcs_pass(n % 2, chance(60), random_range(0, NUM_VCS - 1));
    four_vcs_memory_requests(8, line);
    wait_quiet(12000, "mixed traffic on every VC");
    for (int v = 0; v < NUM_VCS; v++) begin
      west_agent.drain_percent[v] = 100;
      east_agent.drain_percent[v] = 100;
    end
  endtask
