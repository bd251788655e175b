// Router testbench at the router's own pins
module noc_router_tb;
  import noc_pkg::*;
  import noc_model_pkg::*;
  import noc_tb_pkg::*;
  import noc_router_tb_pkg::*;

  // The strap comes from +router, so that every router's table after reset is seen
  int router_index = 1;
  logic [5:0] fab_node = {SEG_ID, 3'd1};
  localparam logic [5:0] WEST_MEM = {SEG_ID - 3'd1, LOCAL_MEM};
  localparam logic [5:0] EAST_MEM = {SEG_ID + 3'd1, LOCAL_MEM};
  localparam logic [5:0] FAR_MEM = {3'd7, LOCAL_MEM};
  localparam int REGION_LOCAL = 0;
  localparam int REGION_WEST = 1;
  localparam int REGION_EAST = 2;
  localparam int REGION_FAR = 3;
  localparam int REGION_UNMAPPED = 15;
  localparam int TAG_HOLD_CYCLES = 5150;

  // Clocks and resets
  real noc_period = 1.0;
  real fab_period = 2.0;
  logic noc_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic noc_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", noc_period));
    forever #(noc_period / 2.0) noc_clk = ~noc_clk;
  end

  initial begin
    #0.37;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // Router pins
  logic                 outer_rx_valid;
  logic [FLIT_W-1:0]    outer_rx_flit;
  logic [NUM_VCS-1:0]   outer_rx_credit;
  logic                 outer_rx_up;
  logic                 outer_tx_valid;
  logic [FLIT_W-1:0]    outer_tx_flit;
  logic [NUM_VCS-1:0]   outer_tx_credit;
  logic                 outer_tx_up;
  logic                 inner_rx_valid;
  logic [FLIT_W-1:0]    inner_rx_flit;
  logic [NUM_VCS-1:0]   inner_rx_credit;
  logic                 inner_rx_up;
  logic                 inner_tx_valid;
  logic [FLIT_W-1:0]    inner_tx_flit;
  logic [NUM_VCS-1:0]   inner_tx_credit;
  logic                 inner_tx_up;
  logic                 mem_rx_valid;
  logic [FLIT_W-1:0]    mem_rx_flit;
  logic [NUM_VCS-1:0]   mem_rx_credit;
  logic                 mem_rx_up;
  logic                 mem_tx_valid;
  logic [FLIT_W-1:0]    mem_tx_flit;
  logic [NUM_VCS-1:0]   mem_tx_credit;
  logic                 mem_tx_up;

  logic [AXI_ID_W-1:0]   fab_awid;
  logic [AXI_ADDR_W-1:0] fab_awaddr;
  logic [7:0]            fab_awlen;
  logic [2:0]            fab_awsize;
  logic [1:0]            fab_awburst;
  logic                  fab_awvalid;
  logic                  fab_awready;
  logic [AXI_DATA_W-1:0] fab_wdata;
  logic [AXI_STRB_W-1:0] fab_wstrb;
  logic                  fab_wlast;
  logic                  fab_wvalid;
  logic                  fab_wready;
  logic [AXI_ID_W-1:0]   fab_bid;
  logic [1:0]            fab_bresp;
  logic                  fab_bvalid;
  logic                  fab_bready;
  logic [AXI_ID_W-1:0]   fab_arid;
  logic [AXI_ADDR_W-1:0] fab_araddr;
  logic [7:0]            fab_arlen;
  logic [2:0]            fab_arsize;
  logic [1:0]            fab_arburst;
  logic                  fab_arvalid;
  logic                  fab_arready;
  logic [AXI_ID_W-1:0]   fab_rid;
  logic [AXI_DATA_W-1:0] fab_rdata;
  logic [1:0]            fab_rresp;
  logic                  fab_rlast;
  logic                  fab_rvalid;
  logic                  fab_rready;

  logic                  cfg_valid = 1'b0;
  logic [CFG_ADDR_W-1:0] cfg_addr = '0;
  logic [CFG_DATA_W-1:0] cfg_data = '0;
  logic [ROUTER_SCAN_CHAINS-1:0] scan_out;

  noc_router dut (
    .noc_clk         (noc_clk),
    .noc_rst_n       (noc_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .seg_id          (SEG_ID),
    .router_id       (2'(router_index)),
    .outer_rx_valid  (outer_rx_valid),
    .outer_rx_flit   (outer_rx_flit),
    .outer_rx_credit (outer_rx_credit),
    .outer_rx_up     (outer_rx_up),
    .outer_tx_valid  (outer_tx_valid),
    .outer_tx_flit   (outer_tx_flit),
    .outer_tx_credit (outer_tx_credit),
    .outer_tx_up     (outer_tx_up),
    .inner_rx_valid  (inner_rx_valid),
    .inner_rx_flit   (inner_rx_flit),
    .inner_rx_credit (inner_rx_credit),
    .inner_rx_up     (inner_rx_up),
    .inner_tx_valid  (inner_tx_valid),
    .inner_tx_flit   (inner_tx_flit),
    .inner_tx_credit (inner_tx_credit),
    .inner_tx_up     (inner_tx_up),
    .mem_rx_valid    (mem_rx_valid),
    .mem_rx_flit     (mem_rx_flit),
    .mem_rx_credit   (mem_rx_credit),
    .mem_rx_up       (mem_rx_up),
    .mem_tx_valid    (mem_tx_valid),
    .mem_tx_flit     (mem_tx_flit),
    .mem_tx_credit   (mem_tx_credit),
    .mem_tx_up       (mem_tx_up),
    .fab_awid        (fab_awid),
    .fab_awaddr      (fab_awaddr),
    .fab_awlen       (fab_awlen),
    .fab_awsize      (fab_awsize),
    .fab_awburst     (fab_awburst),
    .fab_awvalid     (fab_awvalid),
    .fab_awready     (fab_awready),
    .fab_wdata       (fab_wdata),
    .fab_wstrb       (fab_wstrb),
    .fab_wlast       (fab_wlast),
    .fab_wvalid      (fab_wvalid),
    .fab_wready      (fab_wready),
    .fab_bid         (fab_bid),
    .fab_bresp       (fab_bresp),
    .fab_bvalid      (fab_bvalid),
    .fab_bready      (fab_bready),
    .fab_arid        (fab_arid),
    .fab_araddr      (fab_araddr),
    .fab_arlen       (fab_arlen),
    .fab_arsize      (fab_arsize),
    .fab_arburst     (fab_arburst),
    .fab_arvalid     (fab_arvalid),
    .fab_arready     (fab_arready),
    .fab_rid         (fab_rid),
    .fab_rdata       (fab_rdata),
    .fab_rresp       (fab_rresp),
    .fab_rlast       (fab_rlast),
    .fab_rvalid      (fab_rvalid),
    .fab_rready      (fab_rready),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // AXI master
  noc_axi_master #(
    .PORT (1)
  ) fab (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .awid    (fab_awid),
    .awaddr  (fab_awaddr),
    .awlen   (fab_awlen),
    .awsize  (fab_awsize),
    .awburst (fab_awburst),
    .awvalid (fab_awvalid),
    .awready (fab_awready),
    .wdata   (fab_wdata),
    .wstrb   (fab_wstrb),
    .wlast   (fab_wlast),
    .wvalid  (fab_wvalid),
    .wready  (fab_wready),
    .bid     (fab_bid),
    .bresp   (fab_bresp),
    .bvalid  (fab_bvalid),
    .bready  (fab_bready),
    .arid    (fab_arid),
    .araddr  (fab_araddr),
    .arlen   (fab_arlen),
    .arsize  (fab_arsize),
    .arburst (fab_arburst),
    .arvalid (fab_arvalid),
    .arready (fab_arready),
    .rid     (fab_rid),
    .rdata   (fab_rdata),
    .rresp   (fab_rresp),
    .rlast   (fab_rlast),
    .rvalid  (fab_rvalid),
    .rready  (fab_rready)
  );

  // Neighbours on the links and the memory port
  noc_model model = model_instance();
  noc_router_model router_model = new(1);
  noc_router_link outer_link = new(int'(PORT_OUTER), "outer", 64 / NUM_VCS, router_model);
  noc_router_link inner_link = new(int'(PORT_INNER), "inner", 64 / NUM_VCS, router_model);
  noc_router_link mem_link = new(int'(PORT_MEM), "memory", MEM_LINK_DEPTH, router_model);
  noc_router_link links[3];
  noc_fabric_master fab_agent;

  // A stray flit that a test drives once, whatever the credits
  bit stray_pending;
  int stray_port;
  flit_t stray_flit;

  initial begin
    outer_rx_valid = 1'b0;
    outer_rx_flit = '0;
    outer_tx_credit = '0;
    outer_tx_up = 1'b0;
    inner_rx_valid = 1'b0;
    inner_rx_flit = '0;
    inner_tx_credit = '0;
    inner_tx_up = 1'b0;
    mem_rx_valid = 1'b0;
    mem_rx_flit = '0;
    mem_tx_credit = '0;
    mem_tx_up = 1'b0;
  end

  always @(posedge noc_clk) begin
    outer_link.step(outer_rx_credit, outer_rx_up, outer_tx_valid, outer_tx_flit);
    inner_link.step(inner_rx_credit, inner_rx_up, inner_tx_valid, inner_tx_flit);
    mem_link.step(mem_rx_credit, mem_rx_up, mem_tx_valid, mem_tx_flit);
    if (stray_pending) begin
      stray_pending = 0;
      case (stray_port)
        int'(PORT_OUTER): begin
          outer_link.rx_valid = 1'b1;
          outer_link.rx_flit = stray_flit;
        end
        int'(PORT_INNER): begin
          inner_link.rx_valid = 1'b1;
          inner_link.rx_flit = stray_flit;
        end
        default: begin
          mem_link.rx_valid = 1'b1;
          mem_link.rx_flit = stray_flit;
        end
      endcase
    end
    outer_rx_valid <= outer_link.rx_valid;
    outer_rx_flit <= outer_link.rx_flit;
    outer_tx_credit <= outer_link.tx_credit;
    outer_tx_up <= outer_link.tx_up;
    inner_rx_valid <= inner_link.rx_valid;
    inner_rx_flit <= inner_link.rx_flit;
    inner_tx_credit <= inner_link.tx_credit;
    inner_tx_up <= inner_link.tx_up;
    mem_rx_valid <= mem_link.rx_valid;
    mem_rx_flit <= mem_link.rx_flit;
    mem_tx_credit <= mem_link.tx_credit;
    mem_tx_up <= mem_link.tx_up;
  end

  // Responses of the remote memories, sent back into an input after a delay
  int response_delay_min = 4;
  int response_delay_max = 30;
  int response_vc = -1;
  bit response_any_input;
  bit withhold_responses;
  noc_packet owed[$];
  longint owed_due[$];
  noc_packet withheld[$];
  longint response_cycle;
  longint responses_sent;

  // Late responses by line, and the responses of newer packets that carry a late tag
  bit late_lines[logic [33:0]];
  bit late_tags[logic [12:0]];
  noc_packet late[$];
  longint late_position[$];
  longint late_cycle[$];
  bit hold_reuse = 1'b0;
  noc_packet held[$];

  // Tags of the fabric port unwrapped into a running count
  longint tag_position = 0;
  logic [12:0] tag_newest = '0;

  function automatic longint position_of(logic [12:0] tag);
    logic [12:0] ahead = tag - tag_newest;
    if (ahead < 13'd4096) return tag_position + longint'(ahead);
    return tag_position - longint'(13'(tag_newest - tag));
  endfunction

  always @(posedge noc_clk) begin
    noc_packet p;
    longint due;
    longint position;
    response_cycle++;
    while (router_model.responses.size() > 0) begin
      p = router_model.responses.pop_front();
      if (response_vc == -2) p.vc = random_range(0, NUM_VCS - 1);
      else if (response_vc >= 0) p.vc = response_vc;
      p.build();
      position = position_of(p.tag);
      if (position > tag_position) begin
        tag_position = position;
        tag_newest = p.tag;
      end
      if (withhold_responses) begin
        withheld.push_back(p);
      end else if (late_lines.exists(p.line_address)) begin
        late.push_back(p);
        late_position.push_back(position);
        late_cycle.push_back(response_cycle);
        late_tags[p.tag] = 1'b1;
      end else if (hold_reuse && late_tags.exists(p.tag)) begin
        held.push_back(p);
      end else begin
        due = response_cycle + longint'(random_range(response_delay_min, response_delay_max));
        owed.push_back(p);
        owed_due.push_back(due);
      end
    end
    for (int i = 0; i < owed.size(); i++) begin
      if (owed_due[i] <= response_cycle) begin
        response_input(owed[i]).send(owed[i]);
        responses_sent++;
        owed.delete(i);
        owed_due.delete(i);
        i--;
      end
    end
  end

  function automatic noc_router_link response_input(noc_packet p);
    if (response_any_input) return links[random_range(0, 2)];
    if (p.src == WEST_MEM) return outer_link;
    if (p.src == MEM_NODE) return mem_link;
    return inner_link;
  endfunction

  function automatic void release_withheld();
    while (withheld.size() > 0) begin
      owed.push_back(withheld.pop_front());
      owed_due.push_back(response_cycle + 2);
    end
  endfunction

  // A late response goes ahead of the held response of a newer packet with its tag, which
  // must then drop it
  function automatic void release_late(logic [12:0] tag);
    for (int i = 0; i < late.size(); i++) begin
      if (late[i].tag == tag) begin
        owed.push_back(late[i]);
        owed_due.push_back(response_cycle + 2);
        late.delete(i);
        late_tags.delete(tag);
        return;
      end
    end
  endfunction

  function automatic void release_held();
    while (held.size() > 0) begin
      owed.push_back(held.pop_front());
      owed_due.push_back(response_cycle + 2);
    end
  endfunction

  // Run control
  string test_name;
  int unsigned seed;
  longint limit_ns = 60000;
  bit fab_reset_check;
  bit noc_reset_check;
  bit address_forbidden;
  int forbidden_handshakes;

  initial begin
    void'($value$plusargs("router=%d", router_index));
    fab_node = {SEG_ID, 3'(router_index)};
    router_model.router = router_index;
    router_model.own_node = fab_node;
    fab.agent.port = router_index;
    links[0] = outer_link;
    links[1] = inner_link;
    links[2] = mem_link;
    fab_agent = fab.agent;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed);
    $display("router %0d, test %s, seed %0d, noc_clk period %0.3f ns", router_index, test_name, seed, noc_period);
    case (test_name)
      "routes": test_routes();
      "workload": test_workload();
      "link_down": test_link_down();
      "fences": test_fences();
      "fabric": test_fabric();
      "ordering": test_ordering();
      "timeouts": test_timeouts();
      "fab_reset": test_fab_reset();
      "noc_reset": test_noc_reset();
      "remap": test_remap();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // A test may raise limit_ns while it runs
  initial begin
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    while ($realtime < real'(limit_ns)) #(real'(limit_ns) - $realtime);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
    report_state();
    finish_run();
  end

  always @(posedge noc_clk) begin
    if (errors() > 40) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  task automatic finish_run();
    $display("%0d checks, %0d packets passed, %0d cut, %0d lost, %0d fabric requests, %0d responses checked", checks(),
             router_model.packets_passed, router_model.packets_cut, router_model.packets_lost,
             router_model.fabric_requests, model.responses_checked);
    if (errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors());
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  function automatic void report_state();
    $display("state: fabric queued %0d, outstanding %0d, links queued %0d %0d %0d, owed %0d, responses %0d", fab_agent.queued(),
             model.fabric_outstanding(), outer_link.queued(), inner_link.queued(), mem_link.queued(),
             router_model.owed(), owed.size() + router_model.responses.size());
    foreach (links[i]) $display("  %s credits%s", links[i].name, links[i].credit_text());
  endfunction

  // Outputs while a domain is in reset
  always @(posedge noc_clk) begin
    if (noc_reset_check && ({outer_rx_up, inner_rx_up, mem_rx_up, outer_rx_credit, inner_rx_credit, mem_rx_credit,
                             outer_tx_valid, inner_tx_valid, mem_tx_valid} !== '0))
      fail("link outputs not low while noc_rst_n is asserted");
  end

  always @(posedge fab_clk) begin
    if (fab_reset_check && ({fab_awready, fab_wready, fab_arready, fab_bvalid, fab_rvalid} !== '0))
      fail("fabric port outputs not low while fab_rst_n is asserted");
    if (address_forbidden) forbidden_handshakes += int'(fab_awvalid & fab_awready) + int'(fab_arvalid & fab_arready);
  end

  task automatic check_known_outputs();
    if ($isunknown({outer_rx_credit, outer_rx_up, outer_tx_valid, inner_rx_credit, inner_rx_up, inner_tx_valid,
                    mem_rx_credit, mem_rx_up, mem_tx_valid}))
      fail("link control output unknown after reset");
    if ($isunknown({fab_awready, fab_wready, fab_bvalid, fab_arready, fab_rvalid}))
      fail("fabric control output unknown after reset");
  endtask

  // Configuration bus
  task automatic cfg_write(logic [11:0] address, logic [31:0] data, bit check = 1);
    @(negedge noc_clk);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_data = data;
    if (check) model.config_write(router_index, address, data);
    else model.cfg.write(router_index, address, data);
    @(negedge noc_clk);
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
  endtask

  task automatic set_fence(logic [3:0] ports);
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        router_model.input_blocked[p] = 1;
        router_model.output_blocked[p] = 1;
        router_model.relax_input(p);
        router_model.relax_output(p);
      end
    end
    cfg_write(12'h041, 32'(ports));
    repeat (4) @(posedge noc_clk);
    for (int p = 0; p < 4; p++) begin
      if (!ports[p]) begin
        router_model.input_blocked[p] = 0;
        router_model.output_blocked[p] = 0;
      end
    end
  endtask

  // Address map: bits 23:20 of the address pick the region
  function automatic logic [39:0] address_of(int region, int line);
    return {16'd0, 4'(region), 14'(line), 6'd0};
  endfunction

  task automatic map_region(int region, logic [5:0] node);
    cfg_write(12'(12'h080 + 4 * region), 32'(region << 8));
    cfg_write(12'(12'h081 + 4 * region), 32'h0000_0f00);
    cfg_write(12'(12'h082 + 4 * region), {1'b1, 25'd0, node});
  endtask

  task automatic configure_map();
    map_region(REGION_LOCAL, MEM_NODE);
    map_region(REGION_WEST, WEST_MEM);
    map_region(REGION_EAST, EAST_MEM);
    map_region(REGION_FAR, FAR_MEM);
    repeat (20) @(posedge fab_clk);
  endtask

  function automatic int random_region();
    return random_range(0, 3);
  endfunction

  function automatic axi_txn random_burst(int region, bit write, int max_len, int id = -1);
    int line = random_range(0, 4000);
    int len = random_range(0, max_len);
    logic [39:0] address = address_of(region, line) + 40'(32 * random_range(0, 1));
    logic [3:0] burst_id = id >= 0 ? 4'(id) : 4'(random_range(0, 15));
    // Stay inside the 4 KB page
    if ((int'(address[11:0]) + 32 * (len + 1)) > 4096) len = (4096 - int'(address[11:0])) / 32 - 1;
    if (write) return fab_agent.write(burst_id, address, len, 5, 1, chance(50));
    return fab_agent.read(burst_id, address, len);
  endfunction

  // Packets from the neighbours
  logic [12:0] next_tag = 13'h100;

  function automatic noc_packet link_packet(int input_port, logic [5:0] dest, int opcode = -1, int vc = -1);
    logic [2:0] op;
    int out_port;
    if (opcode >= 0) op = 3'(opcode);
    else op = 3'(random_range(0, 4));
    if (vc < 0) vc = random_range(0, NUM_VCS - 1);
    // What the fabric port drops: requests, and responses to another node
    out_port = op == OP_CONFIG ? -1 : int'(model.cfg.route[router_index][dest]);
    if (out_port == int'(PORT_FAB) && is_response(op) && dest == fab_node) op = OP_READ_REQ;
    next_tag++;
    return make_packet(dest, {3'(random_range(0, 7)), 3'(random_range(0, 7))}, op, vc, next_tag);
  endfunction

  function automatic void send_random(int input_port, int count, int vc = -1);
    logic [5:0] dest;
    for (int n = 0; n < count; n++) begin
      dest = 6'(random_range(0, 63));
      links[input_port == int'(PORT_MEM) ? 2 : input_port].send(link_packet(input_port, dest, -1, vc));
    end
  endfunction

  // Resets
  task automatic reset_all();
    noc_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    foreach (links[i]) links[i].reset_begin();
    repeat (20) @(posedge fab_clk);
    @(negedge noc_clk) noc_rst_n = 1'b1;
    @(negedge fab_clk) fab_rst_n = 1'b1;
    @(negedge noc_clk);
    foreach (links[i]) links[i].reset_end();
    for (int i = 0; i < 100 && !(outer_rx_up === 1'b1 && inner_rx_up === 1'b1 && mem_rx_up === 1'b1); i++)
      @(posedge noc_clk);
    if (!(outer_rx_up === 1'b1 && inner_rx_up === 1'b1 && mem_rx_up === 1'b1)) fail("up outputs did not rise after reset");
    repeat (20) @(posedge noc_clk);
    for (int p = 0; p < 4; p++) begin
      router_model.input_blocked[p] = 0;
      router_model.output_blocked[p] = 0;
    end
    router_model.forget_optional();
    check_known_outputs();
    fab_agent.check_x = 1;
    tag_position = 0;
    tag_newest = '0;

    // Tag hold after both resets
    // The fabric port gives out no tag for 5,120 noc_clk cycles and a few of
    // synchronization, so the tests start once it has passed.
    limit_ns += longint'(real'(TAG_HOLD_CYCLES) * noc_period);
    repeat (TAG_HOLD_CYCLES) @(posedge noc_clk);
  endtask

  // A neighbour resets for a number of cycles; its up rises again 16 cycles after
  task automatic neighbour_reset(noc_router_link link, int cycles);
    @(negedge noc_clk);
    $display("%0t: %s neighbour in reset for %0d cycles", $time, link.name, cycles);
    link.reset_begin();
    if (link.port == int'(PORT_OUTER)) model.neighbour_reset(SIDE_WEST);
    if (link.port == int'(PORT_INNER)) model.neighbour_reset(SIDE_EAST);
    if (link.port == int'(PORT_MEM)) model.mc_reset();
    repeat (cycles) @(negedge noc_clk);
    link.reset_end();
    for (int i = 0; i < 40 && !link.tx_up; i++) @(posedge noc_clk);
    repeat (4) @(posedge noc_clk);
    router_model.input_blocked[link.port] = 0;
    router_model.output_blocked[link.port] = 0;
  endtask

  task automatic pulse_fab_reset(int cycles);
    @(negedge fab_clk) fab_rst_n = 1'b0;
    $display("%0t: fab_rst_n low for %0d cycles", $time, cycles);
    model.fab_reset();
    repeat (4) @(negedge fab_clk);
    fab_reset_check = 1;
    repeat (cycles - 4) @(negedge fab_clk);
    fab_reset_check = 0;
    fab_rst_n = 1'b1;
  endtask

  task automatic pulse_noc_reset(int cycles);
    @(negedge noc_clk) noc_rst_n = 1'b0;
    $display("%0t: noc_rst_n low for %0d cycles", $time, cycles);
    model.noc_reset();
    router_model.relax_all();
    for (int p = 0; p < 4; p++) begin
      router_model.input_blocked[p] = 1;
      router_model.output_blocked[p] = 1;
    end
    repeat (5) @(negedge noc_clk);
    noc_reset_check = 1;
    repeat (5) @(negedge noc_clk);
    address_forbidden = 1;
    forbidden_handshakes = 0;
    repeat (cycles - 10) @(negedge noc_clk);
    noc_reset_check = 0;
    address_forbidden = 0;
    noc_rst_n = 1'b1;
    if (forbidden_handshakes != 0)
      fail($sformatf("fabric port accepted %0d bursts while noc_rst_n was asserted", forbidden_handshakes));
  endtask

  // Waiting for traffic to drain; every credit must be back at its sender
  function automatic int busy();
    return fab_agent.queued() + model.fabric_outstanding() + outer_link.queued() + inner_link.queued() + mem_link.queued() +
           router_model.owed() + owed.size() + router_model.responses.size();
  endfunction

  task automatic wait_quiet(int max_cycles, string what);
    int cycles = 0;
    while (busy() != 0 && cycles < max_cycles) begin
      @(posedge noc_clk);
      cycles++;
    end
    repeat (60) @(posedge noc_clk);
    if (cycles >= max_cycles) begin
      fail($sformatf("%s: not drained after %0d cycles", what, max_cycles));
      report_state();
      model.report_outstanding();
    end
    router_model.report_owed(what);
    router_model.forget_optional();
    model.forget_optional();
    foreach (links[i]) begin
      if (!links[i].in_reset && !links[i].credits_full())
        fail($sformatf("%s: %s input did not return every credit:%s", what, links[i].name, links[i].credit_text()));
    end
    $display("%0t: %s drained after %0d cycles", $time, what, cycles);
  endtask

  // Idle hop from an input pin to an output pin
  task automatic idle_hop(noc_router_link link, logic [5:0] dest, int vc);
    noc_packet p = link_packet(link.port, dest, OP_READ_REQ, vc);
    repeat (30) @(posedge noc_clk);
    router_model.last_latency = -1;
    link.send(p);
    for (int i = 0; i < 100 && router_model.last_latency < 0; i++) @(posedge noc_clk);
    if (router_model.last_latency - 1 != 5)
      fail($sformatf("idle hop from the %s input took %0d cycles, the specification gives 5", link.name,
                     router_model.last_latency - 1));
  endtask

  // Every entry of the route table set to every port, with a packet to every destination
  task automatic test_routes();
    logic [1:0] port;
    reset_all();

    // The table after reset
    for (int n = 0; n < 64; n++) begin
      links[n % 3].send(link_packet(links[n % 3].port, 6'(n), n % 2 ? OP_WRITE_REQ : OP_READ_RESP, (n / 3) % NUM_VCS));
    end
    wait_quiet(3000, "reset route table");

    // VC_ENABLE picks nothing with one request VC, but every value is taken
    for (int value = 0; value < 4; value++) cfg_write(12'h040, 32'(value));
    cfg_write(12'h040, 32'hffff_ffff);

    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 64; n++) begin
        port = 2'((n + round) % 4);
        cfg_write(12'(n), 32'(port) | 32'hffff_fff0 & 32'(random_word()));
      end
      // Writes that alias nothing
      cfg_write(12'h100 + 12'(round), 32'(round + 1), 0);
      cfg_write(12'h0c0 + 12'(round), 32'(round + 2), 0);
      cfg_write(12'h800 + 12'(round * 5), 32'(round + 3), 0);
      cfg_write(12'h044 + 12'(round), 32'hffff_ffff, 0);
      for (int input_index = 0; input_index < 3; input_index++) begin
        for (int n = 0; n < 64; n++) begin
          links[input_index].send(link_packet(links[input_index].port, 6'(n), (n + input_index) % 2 ? OP_WRITE_REQ : OP_READ_RESP,
                                              (n + round + input_index) % NUM_VCS));
        end
      end
      wait_quiet(6000, $sformatf("route round %0d", round));
    end

    // Idle hop from each input on each VC, the memory input to the memory output too
    for (int n = 0; n < 64; n++) cfg_write(12'(n), 32'(model.cfg.default_route(router_index, 6'(n))));
    for (int v = 0; v < NUM_VCS; v++) begin
      idle_hop(outer_link, EAST_MEM, v);
      idle_hop(inner_link, WEST_MEM, v);
      idle_hop(mem_link, MEM_NODE, v);
      idle_hop(mem_link, WEST_MEM, v);
    end
    wait_quiet(2000, "idle hops");

    // Configuration packets pass between the links; at the memory input they are dropped
    for (int n = 0; n < 12; n++) begin
      outer_link.send(link_packet(int'(PORT_OUTER), 6'(random_range(0, 63)), OP_CONFIG, n % NUM_VCS));
      inner_link.send(link_packet(int'(PORT_INNER), 6'(random_range(0, 63)), OP_CONFIG, n % NUM_VCS));
      mem_link.send(link_packet(int'(PORT_MEM), 6'(random_range(0, 63)), OP_CONFIG, n % NUM_VCS));
    end
    wait_quiet(2000, "configuration packets");
  endtask

  // Mixed traffic on every input and VC, with bursts of the fabric port
  task automatic test_workload();
    longint flits_before;
    longint start;
    real rate;

    // Power is taken from here on, past the tag hold
    reset_all();
    $display("FIGURE traffic_from_ns %0.3f", $realtime);
    configure_map();

    for (int n = 0; n < 40; n++) begin
      void'(random_burst(random_region(), n % 2, 7));
      send_random(int'(PORT_OUTER), 2);
      send_random(int'(PORT_INNER), 2);
      send_random(int'(PORT_MEM), 2);
    end
    wait_quiet(20000, "mixed traffic");

    // Responses on every VC and into every input
    response_vc = -2;
    response_any_input = 1;
    for (int n = 0; n < 40; n++) void'(random_burst(random_region(), n % 3 == 0, 3));
    wait_quiet(10000, "responses on any VC");
    response_vc = 0;
    for (int n = 0; n < 20; n++) void'(random_burst(random_region(), n % 2, 3));
    wait_quiet(10000, "responses on VC 0");
    response_vc = -1;
    response_any_input = 0;

    // One VC streams a flit a cycle
    outer_link.interleave = 0;
    for (int n = 0; n < 24; n++) outer_link.send(link_packet(int'(PORT_OUTER), EAST_MEM, OP_WRITE_REQ, 1));
    repeat (20) @(posedge noc_clk);
    flits_before = inner_link.flits_received;
    start = inner_link.cycle;
    repeat (100) @(posedge noc_clk);
    rate = real'(inner_link.flits_received - flits_before) / real'(inner_link.cycle - start);
    $display("one VC streams %0.2f flits a cycle", rate);
    if (rate < 0.98) fail($sformatf("one VC streams %0.2f flits a cycle, the specification gives 1", rate));
    wait_quiet(2000, "one VC");
    outer_link.interleave = 1;

    // Three inputs to three outputs without conflict
    for (int n = 0; n < 24; n++) begin
      outer_link.send(link_packet(int'(PORT_OUTER), EAST_MEM, OP_WRITE_REQ, n % NUM_VCS));
      inner_link.send(link_packet(int'(PORT_INNER), WEST_MEM, OP_READ_RESP, n % NUM_VCS));
      mem_link.send(link_packet(int'(PORT_MEM), MEM_NODE, OP_WRITE_REQ, n % NUM_VCS));
    end
    repeat (20) @(posedge noc_clk);
    flits_before = outer_link.flits_received + inner_link.flits_received + mem_link.flits_received;
    start = inner_link.cycle;
    repeat (80) @(posedge noc_clk);
    rate = real'(outer_link.flits_received + inner_link.flits_received + mem_link.flits_received - flits_before) /
           real'(inner_link.cycle - start);
    $display("FIGURE router_link_flits_per_cycle %0.2f", rate);
    if (rate < 2.9) fail($sformatf("three inputs to three outputs pass %0.2f flits a cycle", rate));
    wait_quiet(3000, "three streams");
    $display("FIGURE cycles %0d", inner_link.cycle);
  endtask

  // A neighbour's up falls with traffic in flight both ways, on each link in turn
  task automatic test_link_down();
    noc_router_link link;
    reset_all();
    configure_map();
    // Requests and responses that a neighbour reset loses are answered by the time-out
    cfg_write(12'h043, 32'd1);
    fab_agent.expect_timeout = 1;
    for (int k = 0; k < 6; k++) begin
      link = links[k % 3];
      for (int n = 0; n < 30; n++) begin
        void'(random_burst(random_region(), n % 2, 3));
        send_random(int'(PORT_OUTER), 2);
        send_random(int'(PORT_INNER), 2);
        send_random(int'(PORT_MEM), 2);
      end
      // Packets stopped part way on both VCs toward the router and from it
      link.stop_after[0] = 2;
      link.stop_after[1] = 3;
      link.send(link_packet(link.port, k < 3 ? fab_node : EAST_MEM, OP_READ_RESP, 0));
      link.send(link_packet(link.port, k < 3 ? WEST_MEM : MEM_NODE, OP_WRITE_REQ, 1));
      repeat (60 + 40 * k) @(posedge noc_clk);
      neighbour_reset(link, 12 + 4 * k);
      link.stop_after[0] = -1;
      link.stop_after[1] = -1;
      wait_quiet(20000, $sformatf("%s neighbour reset", link.name));
      for (int n = 0; n < 10; n++) begin
        void'(random_burst(random_region(), n % 2, 3));
        send_random(link.port, 3);
      end
      wait_quiet(8000, $sformatf("after the %s neighbour reset", link.name));
    end
    fab_agent.expect_timeout = 0;
    cfg_write(12'h043, 32'd0);
  endtask

  // Fences of each port under traffic
  task automatic test_fences();
    noc_packet p;
    axi_txn t;
    reset_all();
    configure_map();
    cfg_write(12'h043, 32'd1);
    fab_agent.expect_timeout = 1;
    for (int port = 0; port < 4; port++) begin
      for (int n = 0; n < 20; n++) begin
        void'(random_burst(random_region(), n % 2, 3));
        send_random(int'(PORT_OUTER), 2);
        send_random(int'(PORT_INNER), 2);
        send_random(int'(PORT_MEM), 2);
      end
      repeat (80) @(posedge noc_clk);
      set_fence(4'(1 << port));
      repeat (200) @(posedge noc_clk);
      send_random(int'(PORT_OUTER), 4);
      send_random(int'(PORT_MEM), 4);
      repeat (100) @(posedge noc_clk);
      set_fence(4'd0);
      wait_quiet(20000, $sformatf("fence of port %0d", port));
    end
    fab_agent.expect_timeout = 0;
    cfg_write(12'h043, 32'd0);

    // A read response on each VC cut at the fabric output by its fence: the adapter gets a
    // poisoned tail and answers SLVERR at once, with no time-out set
    for (int v = 0; v < NUM_VCS; v++) begin
      response_vc = v;
      withhold_responses = 1;
      t = fab_agent.read(4'(3 + v), address_of(REGION_WEST, 100 + v), 1);
      for (int i = 0; i < 400 && withheld.size() == 0; i++) @(posedge noc_clk);
      if (withheld.size() != 1) fail("the read did not reach the west neighbour");
      withhold_responses = 0;
      p = withheld.pop_front();
      outer_link.stop_after[v] = 3;
      outer_link.send(p);
      repeat (40) @(posedge noc_clk);
      model.relax_fabric(0);
      set_fence(4'b0100);
      repeat (20) @(posedge noc_clk);
      outer_link.stop_after[v] = -1;
      repeat (20) @(posedge noc_clk);
      set_fence(4'd0);
      for (int i = 0; i < 600 && !t.done; i++) @(posedge noc_clk);
      if (!t.done) fail($sformatf("read whose response was cut on VC %0d at the fabric output never completed", v));
      wait_quiet(3000, $sformatf("response cut on VC %0d", v));
    end
    response_vc = -1;

    // A packet cut by a fence at a link output is closed by a poisoned tail once a credit is there
    inner_link.hold_credits = 1;
    for (int n = 0; n < 12; n++) outer_link.send(link_packet(int'(PORT_OUTER), EAST_MEM, OP_WRITE_REQ, n % NUM_VCS));
    repeat (100) @(posedge noc_clk);
    set_fence(4'b0010);
    repeat (50) @(posedge noc_clk);
    inner_link.hold_credits = 0;
    repeat (100) @(posedge noc_clk);
    set_fence(4'd0);
    wait_quiet(3000, "fence with credits held");

    // A head on a VC whose packet is still open closes it with a poisoned tail
    for (int k = 0; k < 6; k++) begin
      noc_router_link link = links[k % 3];
      p = link_packet(link.port, k % 2 ? EAST_MEM : WEST_MEM, OP_WRITE_REQ, k % NUM_VCS);
      link.cut_at[k % NUM_VCS] = 2 + k / 3;
      link.send_short(p, 2 + k / 3);
      link.send(link_packet(link.port, k % 2 ? EAST_MEM : WEST_MEM, OP_READ_REQ, k % NUM_VCS));
      wait_quiet(2000, $sformatf("head inside an open packet at the %s input", link.name));
    end

    // Credit time-out: the inner output waits for credits that never come, fences itself and
    // lets its inputs drain, and stays fenced until FENCE is written
    cfg_write(12'h042, 32'd2);
    inner_link.hold_credits = 1;
    for (int n = 0; n < 50; n++) outer_link.send(link_packet(int'(PORT_OUTER), EAST_MEM, OP_WRITE_REQ, n % NUM_VCS));
    repeat (60) @(posedge noc_clk);
    router_model.relax_output(int'(PORT_INNER));
    router_model.output_blocked[PORT_INNER] = 1;
    for (int i = 0; i < 3000 && outer_link.queued() != 0; i++) @(posedge noc_clk);
    if (outer_link.queued() != 0) fail("outer input still blocked behind a link output that timed out");
    inner_link.hold_credits = 0;
    repeat (100) @(posedge noc_clk);
    for (int n = 0; n < 6; n++) outer_link.send(link_packet(int'(PORT_OUTER), EAST_MEM, OP_READ_REQ, n % NUM_VCS));
    repeat (200) @(posedge noc_clk);
    if (router_model.owed() != 0) fail("a packet passed a link output fenced by its credit time-out");
    cfg_write(12'h042, 32'd0);
    set_fence(4'd0);
    router_model.output_blocked[PORT_INNER] = 0;
    wait_quiet(3000, "credit time-out");
    for (int n = 0; n < 6; n++) outer_link.send(link_packet(int'(PORT_OUTER), EAST_MEM, OP_WRITE_REQ, n % NUM_VCS));
    wait_quiet(3000, "after the credit time-out");

    // The memory output has no credit time-out: with CREDIT_TIMEOUT set, it waits for the
    // memory partition's credits for ten times the time-out (as while the controller side is
    // in reset), and then delivers every packet in full
    cfg_write(12'h042, 32'd2);
    mem_link.hold_credits = 1;
    for (int n = 0; n < 24; n++) begin
      outer_link.send(link_packet(int'(PORT_OUTER), MEM_NODE, n % 2 ? OP_READ_REQ : OP_WRITE_REQ, n % NUM_VCS));
      inner_link.send(link_packet(int'(PORT_INNER), MEM_NODE, n % 2 ? OP_WRITE_REQ : OP_READ_REQ, (n + 1) % NUM_VCS));
    end
    repeat (480) @(posedge noc_clk);
    mem_link.hold_credits = 0;
    wait_quiet(3000, "memory output held past the credit time-out");
    for (int n = 0; n < 6; n++) outer_link.send(link_packet(int'(PORT_OUTER), MEM_NODE, OP_WRITE_REQ, n % NUM_VCS));
    wait_quiet(3000, "after the memory output's long wait");
    cfg_write(12'h042, 32'd0);
  endtask

  // Burst forms, errors and back pressure at the fabric port
  task automatic test_fabric();
    longint beats_before;
    reset_all();
    configure_map();

    // 4 KB bursts and every length
    void'(fab_agent.read(4'd1, address_of(REGION_LOCAL, 0), 127));
    void'(fab_agent.write(4'd2, address_of(REGION_EAST, 64), 127, 5, 1, 1));
    void'(fab_agent.read(4'd2, address_of(REGION_EAST, 64), 127));
    for (int len = 0; len < 16; len++) void'(random_burst(random_region(), len % 2, 0));
    for (int len = 0; len < 16; len++) begin
      void'(fab_agent.write(4'(len), address_of(REGION_FAR, 200 + 2 * len) + 40'(32 * (len % 2)), len, 5, 1, 1));
      void'(fab_agent.read(4'(len), address_of(REGION_FAR, 200 + 2 * len) + 40'(32 * (len % 2)), len));
    end
    wait_quiet(20000, "burst lengths");

    // Unmapped addresses and unsupported bursts, between good ones
    for (int n = 0; n < 6; n++) begin
      void'(fab_agent.read(4'(n), address_of(REGION_UNMAPPED, n), n));
      void'(fab_agent.write(4'(n), address_of(REGION_UNMAPPED, n), n));
      void'(fab_agent.read(4'(n), address_of(REGION_LOCAL, 300 + n), 1, 4, 1));
      void'(fab_agent.write(4'(n), address_of(REGION_LOCAL, 300 + n), 1, 5, n % 2 ? 0 : 2));
      void'(random_burst(random_region(), n % 2, 3, n));
    end
    wait_quiet(10000, "errors");

    // Poisoned responses are returned with SLVERR
    router_model.poison_response_percent = 50;
    for (int n = 0; n < 16; n++) void'(random_burst(random_region(), 0, 3));
    wait_quiet(8000, "poisoned responses");
    router_model.poison_response_percent = 0;

    // RREADY and BREADY held low stall only this port; traffic through the router goes on
    fab_agent.rready_hold = 1;
    fab_agent.bready_hold = 1;
    for (int n = 0; n < 24; n++) void'(random_burst(random_region(), n % 2, 15));
    repeat (300) @(posedge noc_clk);
    for (int n = 0; n < 20; n++) begin
      send_random(int'(PORT_OUTER), 2);
      send_random(int'(PORT_MEM), 2);
    end
    for (int i = 0; i < 3000 && router_model.owed() + outer_link.queued() + mem_link.queued() != 0; i++) @(posedge noc_clk);
    if (router_model.owed() != 0) fail("link traffic blocked while the fabric port held RREADY and BREADY low");
    fab_agent.rready_hold = 0;
    fab_agent.bready_hold = 0;
    fab_agent.rready_percent = 40;
    fab_agent.bready_percent = 40;
    fab_agent.gap_percent = 40;
    wait_quiet(20000, "RREADY held low");
    for (int n = 0; n < 30; n++) void'(random_burst(random_region(), n % 2, 7));
    wait_quiet(20000, "slow master");
    fab_agent.rready_percent = 100;
    fab_agent.bready_percent = 100;
    fab_agent.gap_percent = 0;

    // Reads go on while a write burst's data stops at a line boundary
    void'(fab_agent.read(4'd9, address_of(REGION_LOCAL, 700), 1));
    fab_agent.w_stop_beat = 2;
    void'(fab_agent.write(4'd1, address_of(REGION_LOCAL, 800), 7));
    void'(fab_agent.write(4'd2, address_of(REGION_LOCAL, 804), 1));
    beats_before = fab_agent.r_beats;
    repeat (100) @(posedge fab_clk);
    for (int n = 0; n < 6; n++) void'(fab_agent.read(4'(4 + n), address_of(REGION_LOCAL, 820 + n), 1));
    for (int i = 0; i < 1500 && fab_agent.r_beats < beats_before + 14; i++) @(posedge fab_clk);
    if (fab_agent.r_beats < beats_before + 14)
      fail($sformatf("%0d of 14 read beats returned while write data waited", fab_agent.r_beats - beats_before));
    fab_agent.w_stop_beat = -1;
    wait_quiet(4000, "reads beside a waiting write");
  endtask

  // Per-ID order across destinations
  task automatic test_ordering();
    longint flits_before;
    longint requests_before;
    reset_all();
    configure_map();

    // A read or write held behind one of its ID that is outstanding at the west memory
    response_delay_min = 200;
    response_delay_max = 200;
    for (int n = 0; n < 32; n++) begin
      bit write = n >= 16;
      flits_before = outer_link.flits_sent;
      requests_before = mem_link.flits_received;
      // One-beat writes too, whose single beat opens and closes the packet
      if (write) begin
        void'(fab_agent.write(4'(n % 16), address_of(REGION_WEST, 40 + n), n % 2));
        void'(fab_agent.write(4'(n % 16), address_of(REGION_LOCAL, 40 + n), n % 2));
      end else begin
        void'(fab_agent.read(4'(n % 16), address_of(REGION_WEST, 40 + n), 1));
        void'(fab_agent.read(4'(n % 16), address_of(REGION_LOCAL, 40 + n), 1));
      end
      for (int i = 0; i < 1500 && mem_link.flits_received == requests_before; i++) @(posedge noc_clk);
      if (mem_link.flits_received == requests_before) fail("held request never reached the memory port");
      else if (outer_link.flits_sent == flits_before)
        fail($sformatf("%s of ID %0d left for the memory while one of its ID was outstanding at the west memory",
                       write ? "write" : "read", n % 16));
      wait_quiet(3000, "same ID at two destinations");
    end
    response_delay_min = 4;
    response_delay_max = 30;

    // Same ID, same line: a read after the write's response returns the written data
    for (int n = 0; n < 8; n++) begin
      longint answers_before = fab_agent.b_count;
      fab_agent.gap_percent = n < 4 ? 0 : 80;
      void'(fab_agent.write(4'd6, address_of(n % 2 ? REGION_WEST : REGION_LOCAL, 700 + n), 1, 5, 1, n % 3 == 0));
      for (int i = 0; i < 600 && fab_agent.b_count == answers_before; i++) @(posedge fab_clk);
      void'(fab_agent.read(4'd6, address_of(n % 2 ? REGION_WEST : REGION_LOCAL, 700 + n), 1));
    end
    wait_quiet(6000, "read after write");
    fab_agent.gap_percent = 0;

    // Many IDs to several destinations at once, with slow responses
    response_delay_max = 150;
    for (int n = 0; n < 60; n++) void'(random_burst(random_region(), chance(40), 3, random_range(0, 3)));
    wait_quiet(30000, "IDs across destinations");
    response_delay_max = 30;
  endtask

  // FAB_TIMEOUT: withheld responses are answered with SLVERR, and late ones are dropped
  task automatic test_timeouts();
    axi_txn t;
    longint cycles;
    reset_all();
    configure_map();
    cfg_write(12'h043, 32'd1);
    for (int k = 0; k < 2; k++) begin
      withhold_responses = 1;
      t = fab_agent.read(4'd11, address_of(k ? REGION_WEST : REGION_LOCAL, 900 + k), 1);
      t.timeout_expected = 1;
      fab_agent.expect_timeout = 1;
      void'(fab_agent.write(4'd12, address_of(REGION_EAST, 910 + k), 1));
      fab_agent.expect_timeout = 0;
      for (int i = 0; i < 4000 && !t.done; i++) @(posedge noc_clk);
      if (!t.done) begin
        fail("no SLVERR after FAB_TIMEOUT");
      end else begin
        cycles = longint'(real'(t.done_time - t.issue_time) / noc_period);
        $display("time-out answered after %0d cycles", cycles);
        if (cycles < 256 || cycles > 256 + 512 + 60)
          fail($sformatf("time-out after %0d cycles, FAB_TIMEOUT 1 allows 256 to 768", cycles));
      end
      withhold_responses = 0;
      void'(fab_agent.read(4'd11, address_of(REGION_LOCAL, 920 + k), 1));
      release_withheld();
      wait_quiet(4000, "read after the late response");
    end

    // Traffic across several drain ticks after the retirements
    for (int n = 0; n < 12; n++) begin
      for (int m = 0; m < 6; m++) void'(random_burst(random_region(), m % 2, 3));
      repeat (800) @(posedge noc_clk);
    end
    wait_quiet(10000, "after the time-outs");

    // Both sides are reset first, so that no retirement from above holds tags out of use
    reset_all();
    configure_map();
    retired_tags_come_round();
    cfg_write(12'h043, 32'd0);
  endtask

  // Late reads whose responses are held while the tag counter comes round to their tags
  // again, within the drain time. Newer packets must get other tags, and the late responses,
  // released ahead of any newer packet's own, must be dropped.
  //
  // The adapter keeps retired tags by their low five bits, and a value with two retired tags
  // is out of use for the drain time. We retire two tags for all but two values, so the
  // counter steps over most tags and comes round in about 8,192 fab_clk cycles. That leaves
  // time for three rounds, and each meets every late tag at another phase, because a fault
  // in the retirement count may let a tag through at one phase of the counter only.
  task automatic retired_tags_come_round();
    axi_txn late_reads[$];
    axi_txn t;
    logic [39:0] address;
    longint start;
    longint deadline;
    longint first;
    longint last;
    longint held_cycle;
    int count;
    int reads;

    // FAB_TIMEOUT 16 gives a drain time of 65,536 cycles
    limit_ns += 90000;
    cfg_write(12'h043, 32'd16);
    start = response_cycle;

    // 64 reads in a row, all late but the first and the 34th
    for (int k = 0; k < 64; k++) begin
      address = address_of(k % 4, 16000 + k);
      if (k % 32 != k / 32) begin
        late_lines[address[39:6]] = 1'b1;
        t = fab_agent.read(4'(8 + k % 4), address, 1);
        t.timeout_expected = 1;
        late_reads.push_back(t);
      end else begin
        void'(fab_agent.read(4'(8 + k % 4), address, 1));
      end
    end
    for (int i = 0; i < 20000; i++) begin
      count = 0;
      foreach (late_reads[k]) count += int'(late_reads[k].done);
      if (count == late_reads.size()) break;
      @(posedge noc_clk);
    end
    if (count != late_reads.size())
      fail($sformatf("%0d of %0d late reads answered after FAB_TIMEOUT", count, late_reads.size()));
    if (late.size() != late_reads.size()) fail($sformatf("%0d of %0d late responses held", late.size(), late_reads.size()));
    first = late_position[0];
    last = late_position[0];
    deadline = late_cycle[0];
    foreach (late_position[k]) begin
      if (late_position[k] < first) first = late_position[k];
      if (late_position[k] > last) last = late_position[k];
      if (late_cycle[k] < deadline) deadline = late_cycle[k];
    end
    // Counted from the first late request, which comes before any retirement
    deadline += 65536 - 3000;
    $display("%0t: %0d late reads timed out after %0d cycles, their tags spread over %0d", $time, late.size(),
             response_cycle - start, last - first + 1);

    // Single-line reads until the counter has come round three times or the drain time is
    // near. Responses around the late tags take longer and vary more, so that the counter
    // waits a different time for the tags in use before it reaches each late one.
    hold_reuse = 1;
    reads = 0;
    held_cycle = -1;
    while (tag_position < last + 3 * 8192 && response_cycle < deadline) begin
      if (fab_agent.queued() < 2) begin
        void'(fab_agent.read(4'(12 + reads % 4), address_of(reads % 4, 14000 + reads % 1000), 1));
        reads++;
      end
      // From three rounds before the late tags to one after
      if ((tag_position - first + 96) % 8192 < last - first + 128) begin
        response_delay_min = 30;
        response_delay_max = 90;
      end else begin
        response_delay_min = 4;
        response_delay_max = 30;
      end
      // A newer packet took a late tag
      if (held.size() > 0 && held_cycle < 0) begin
        foreach (held[i]) release_late(held[i].tag);
        held_cycle = response_cycle;
      end
      if (held_cycle >= 0 && response_cycle > held_cycle + 100) begin
        release_held();
        held_cycle = -1;
      end
      @(posedge fab_clk);
    end
    response_delay_min = 4;
    response_delay_max = 30;
    for (int i = 0; i < 1000 && fab_agent.queued() != 0; i++) @(posedge noc_clk);
    $display("%0t: tags came round %0d times in %0d cycles, with %0d reads", $time, (tag_position - last) / 8192,
             response_cycle - start, reads);
    if (tag_position < last + 8192) fail("tag counter did not come round to the late tags within the drain time");

    // The remaining late responses, then any held one
    while (late.size() > 0) release_late(late[0].tag);
    repeat (100) @(posedge noc_clk);
    hold_reuse = 0;
    release_held();
    wait_quiet(20000, "late responses after the tags came round");
    late_position.delete();
    late_cycle.delete();
    late_lines.delete();
  endtask

  // fab_rst_n alone, in mid-traffic and with a lost response
  task automatic test_fab_reset();
    axi_txn t;
    longint start;
    reset_all();
    configure_map();
    for (int k = 0; k < 3; k++) begin
      for (int n = 0; n < 20; n++) void'(random_burst(random_region(), n % 2, 7));
      repeat (150 + 100 * k) @(posedge noc_clk);
      pulse_fab_reset(12 + 4 * k);
      // The map written while the port is down is used for the first burst after it
      if (k == 1) begin
        map_region(REGION_WEST, FAR_MEM);
        map_region(REGION_FAR, WEST_MEM);
      end
      @(negedge fab_clk);
      void'(fab_agent.read(4'd3, address_of(REGION_WEST, 500 + k), 1));
      void'(fab_agent.write(4'd4, address_of(REGION_FAR, 500 + k), 1));
      wait_quiet(20000, "fabric reset");
    end

    // A response is lost; after the reset the port still comes back within the drain time
    withhold_responses = 1;
    t = fab_agent.read(4'd5, address_of(REGION_EAST, 600), 0);
    for (int i = 0; i < 400 && withheld.size() == 0; i++) @(posedge noc_clk);
    withheld.delete();
    withhold_responses = 0;
    pulse_fab_reset(10);
    start = longint'($realtime);
    t = fab_agent.read(4'd5, address_of(REGION_LOCAL, 601), 0);
    for (int i = 0; i < 7000 && !t.done; i++) @(posedge noc_clk);
    if (!t.done) begin
      fail("fabric port not back after a reset with a lost response");
    end else begin
      start = longint'(real'(t.issue_time - start) / noc_period);
      $display("fabric port took a burst %0d cycles after the reset with a lost response", start);
      if (start < 4096 - 64 || start > 6144 + 200)
        fail($sformatf("fabric port back %0d cycles after the reset, the drain time is 4096 and its steps 2048", start));
    end
    wait_quiet(4000, "lost response");
  endtask

  // noc_rst_n alone, in mid-traffic, and a flit in the first cycle after it
  task automatic test_noc_reset();
    flit_t flit;
    reset_all();
    configure_map();
    for (int k = 0; k < 2; k++) begin
      for (int n = 0; n < 20; n++) begin
        void'(random_burst(random_region(), n % 2, 7));
        send_random(int'(PORT_OUTER), 2);
        send_random(int'(PORT_INNER), 2);
        send_random(int'(PORT_MEM), 2);
      end
      repeat (120 + 80 * k) @(posedge noc_clk);
      fab_agent.gap_percent = 0;
      pulse_noc_reset(20 + 10 * k);
      // A flit in the first cycle after the reset ends is dropped without a credit
      flit = link_packet(int'(PORT_OUTER), EAST_MEM, OP_READ_REQ, k).flits[0];
      stray_port = k ? int'(PORT_MEM) : int'(PORT_OUTER);
      stray_flit = flit;
      stray_pending = 1;
      for (int i = 0; i < 60 && !(outer_rx_up === 1'b1 && inner_rx_up === 1'b1 && mem_rx_up === 1'b1); i++)
        @(posedge noc_clk);
      repeat (10) @(posedge noc_clk);
      for (int p = 0; p < 4; p++) begin
        router_model.input_blocked[p] = 0;
        router_model.output_blocked[p] = 0;
      end
      wait_quiet(20000, "network reset");
      configure_map();
      for (int n = 0; n < 10; n++) begin
        void'(random_burst(random_region(), n % 2, 3));
        send_random(int'(PORT_INNER), 2);
      end
      wait_quiet(8000, "after the network reset");
    end
  endtask

  // Address map changes between bursts
  task automatic test_remap();
    reset_all();
    configure_map();
    fab_agent.gap_percent = 30;
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 20; n++) void'(random_burst(k % 2 ? REGION_EAST : REGION_WEST, n % 2, 3));
      repeat (150) @(posedge noc_clk);
      model.open_remap_window();
      map_region(k % 2 ? REGION_EAST : REGION_WEST, k % 2 ? FAR_MEM : EAST_MEM);
      model.remap_pending();
      for (int n = 0; n < 10; n++) void'(random_burst(k % 2 ? REGION_EAST : REGION_WEST, n % 2, 3));
      wait_quiet(10000, "remap under traffic");
      model.close_remap_window();
      for (int n = 0; n < 6; n++) void'(random_burst(k % 2 ? REGION_EAST : REGION_WEST, n % 2, 3));
      wait_quiet(6000, "after the remap");
    end

    // Regions in order of priority, masks and disabled regions
    for (int region = 0; region < 8; region++) begin
      cfg_write(12'(12'h080 + 4 * region), 32'(random_word()));
      cfg_write(12'(12'h081 + 4 * region), 32'(random_word()) & 32'h0000_0300);
      cfg_write(12'(12'h082 + 4 * region), {1'(random_range(0, 1)), 25'd0, 3'(random_range(0, 7)), LOCAL_MEM});
    end
    repeat (40) @(posedge fab_clk);
    for (int n = 0; n < 30; n++) void'(random_burst(random_range(0, 15), n % 2, 3));
    wait_quiet(10000, "random map");
    fab_agent.gap_percent = 0;
  endtask

  // Everything at once
  task automatic test_random();
    reset_all();
    configure_map();
    response_vc = -2;
    response_any_input = 1;
    cfg_write(12'h043, 32'd1);
    fab_agent.expect_timeout = 1;
    for (int k = 0; k < 4; k++) begin
      fab_agent.gap_percent = random_range(0, 50);
      fab_agent.rready_percent = random_range(50, 100);
      foreach (links[i]) begin
        links[i].gap_percent = random_range(0, 40);
        links[i].drain_percent = random_range(30, 100);
      end
      for (int n = 0; n < 30; n++) begin
        void'(random_burst(random_region(), chance(50), 7));
        send_random(random_range(0, 1) ? int'(PORT_OUTER) : int'(PORT_MEM), random_range(0, 3));
        send_random(int'(PORT_INNER), random_range(0, 2));
      end
      case (random_range(0, 3))
        0: begin
          repeat (random_range(50, 300)) @(posedge noc_clk);
          neighbour_reset(links[random_range(0, 2)], random_range(8, 30));
        end
        1: begin
          repeat (random_range(50, 300)) @(posedge noc_clk);
          set_fence(4'(1 << random_range(0, 3)) & 4'b1011);
          repeat (random_range(20, 200)) @(posedge noc_clk);
          set_fence(4'd0);
        end
        default: ;
      endcase
      wait_quiet(30000, $sformatf("random round %0d", k));
    end
    fab_agent.rready_percent = 100;
    fab_agent.gap_percent = 0;
  endtask

endmodule
