// Bench components as classes; the modules around them only move pins
package noc_tb_pkg;
  import noc_pkg::*;
  import noc_model_pkg::*;

  // Neighbour segment on one edge link: sends with credits, receives, and serves as the remote memory
  class noc_neighbour;
    localparam int DOWN_GRACE = 8;
    localparam int UP_DELAY = 16;

    int side;
    logic [2:0] neighbour_seg;
    noc_model model;

    // Controls set by the test
    int gap_percent = 0;
    bit interleave = 1;
    int drain_percent[NUM_VCS];
    bit hold_credits[NUM_VCS];
    bit hold_open;
    int response_delay_min = 4;
    int response_delay_max = 30;
    int poison_percent = 0;
    bit withhold_responses;
    bit pass_optional;
    bit check_x;
    bit trace;
    bit record_arrivals;
    logic [5:0] arrival_src[$];

    // Pins driven next
    bit rx_valid;
    flit_t rx_flit;
    logic [NUM_VCS-1:0] tx_credit;
    bit tx_up;

    // Figures
    longint flits_sent;
    longint flits_received;
    longint packets_received;
    longint packets_poisoned;
    realtime last_head_sent_time;
    realtime last_head_arrival_time;
    realtime now;
    longint cycle;

    // Send side
    noc_packet send_queue[$];
    noc_packet active[NUM_VCS];
    int credits[NUM_VCS];
    bit up_before;
    int last_vc;
    logic [12:0] next_tag = '0;

    // Receive side
    int occupancy[NUM_VCS];
    noc_packet assembling[NUM_VCS];
    int cycles_down;
    int cycles_up;

    // Responses owed by the memory behind this neighbour
    noc_packet owed[$];
    longint owed_due[$];
    noc_packet withheld[$];

    bit in_reset = 1'b1;

    function new(int side);
      this.side = side;
      neighbour_seg = side == SIDE_WEST ? SEG_ID - 3'd1 : SEG_ID + 3'd1;
      model = model_instance();
      rx_flit = '0;
      tx_credit = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        credits[v] = 0;
        occupancy[v] = 0;
        hold_credits[v] = 0;
        drain_percent[v] = 100;
      end
    endfunction

    // A receiver raises up a fixed time after its reset ends and drops what arrives before
    function void step(logic [NUM_VCS-1:0] rx_credit, logic rx_up, logic tx_valid, flit_t tx_flit, realtime time_now);
      now = time_now;
      cycle++;
      if (in_reset) cycles_up = 0;
      else if (cycles_up < UP_DELAY) cycles_up++;
      receive_step(tx_valid, tx_flit);
      respond_step();
      send_step(rx_credit, rx_up);
      tx_up = receiver_up();
    endfunction

    function bit receiver_up();
      return !in_reset && cycles_up >= UP_DELAY;
    endfunction

    // Credits, fence on up low, and one flit a cycle
    function void send_step(logic [NUM_VCS-1:0] rx_credit, logic rx_up);
      int chosen = -1;
      int v;
      noc_packet p;

      if (check_x && !in_reset && $isunknown({rx_up, rx_credit})) fail($sformatf("side %0d: up or credit unknown", side));
      if (!in_reset && rx_up === 1'b1 && up_before) begin
        for (int k = 0; k < NUM_VCS; k++) begin
          if (rx_credit[k] === 1'b1) begin
            credits[k]++;
            if (credits[k] > VC_DEPTH) fail($sformatf("side %0d: credit on VC %0d beyond the depth", side, k));
          end
        end
      end
      if (!in_reset && rx_up === 1'b1 && !up_before) begin
        for (int k = 0; k < NUM_VCS; k++) credits[k] = VC_DEPTH;
      end
      if (rx_up !== 1'b1 && up_before) begin
        drop_open_packets();
        forget_received();
      end
      up_before = rx_up === 1'b1 && !in_reset;

      for (int i = 0; i < send_queue.size(); i++) begin
        if (active[send_queue[i].vc] == null) begin
          active[send_queue[i].vc] = send_queue[i];
          send_queue.delete(i);
          i--;
        end
      end

      // A neighbour sends only once its own port is up, because the segment drops
      // without credit what arrives from a neighbour whose up is low
      rx_valid = 1'b0;
      if (!receiver_up() || rx_up !== 1'b1) return;
      if (gap_percent > 0 && chance(gap_percent)) return;

      // hold_open keeps every packet that has sent its head from sending more
      if (!interleave && open_packet(last_vc)) begin
        if (credits[last_vc] > 0 && !hold_open) chosen = last_vc;
      end else begin
        for (int k = 1; k <= NUM_VCS; k++) begin
          v = (last_vc + k) % NUM_VCS;
          if (active[v] != null && !(hold_open && open_packet(v))) begin
            if (credits[v] > 0) begin
              chosen = v;
              break;
            end
          end
        end
      end
      if (chosen < 0) return;

      p = active[chosen];
      if (p.flits_sent == 0) begin
        p.sent_time = cycle;
        last_head_sent_time = now;
        if (trace) $display("%0t side %0d sends %s", $time, side, p.describe());
      end
      rx_flit = p.flits[p.flits_sent];
      rx_valid = 1'b1;
      p.flits_sent++;
      credits[chosen]--;
      flits_sent++;
      last_vc = chosen;
      if (p.flits_sent == p.flits.size()) active[chosen] = null;
    endfunction

    // A packet that has sent its head but not its tail
    function bit open_packet(int v);
      if (active[v] == null) return 0;
      return active[v].flits_sent > 0 && active[v].flits_sent < active[v].flits.size();
    endfunction

    // The segment's receiver went down: the rest of every open packet is dropped
    function void drop_open_packets();
      for (int v = 0; v < NUM_VCS; v++) begin
        if (open_packet(v)) begin
          if (active[v].dest == MEM_NODE) model.neighbour_cut(side, active[v]);
          active[v] = null;
        end
      end
    endfunction

    // The segment went down: what it sent and this side still holds is dropped without credit
    function void forget_received();
      for (int v = 0; v < NUM_VCS; v++) begin
        occupancy[v] = 0;
        assembling[v] = null;
      end
    endfunction

    // Buffer, credits and packet assembly
    function void receive_step(logic tx_valid, flit_t tx_flit);
      tx_credit = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (occupancy[v] > 0 && !hold_credits[v] && (drain_percent[v] >= 100 || chance(drain_percent[v]))) begin
          occupancy[v]--;
          tx_credit[v] = 1'b1;
        end
      end
      if (!receiver_up()) tx_credit = '0;

      if (!receiver_up()) cycles_down++;
      else cycles_down = 0;

      if (check_x && $isunknown(tx_valid)) fail($sformatf("side %0d: tx valid unknown", side));
      if (tx_valid === 1'b1) begin
        if (!receiver_up()) begin
          if (cycles_down > DOWN_GRACE) fail($sformatf("side %0d: flit sent while the receiver's up is low", side));
        end else begin
          accept(tx_flit);
        end
      end
    endfunction

    function void accept(flit_t flit);
      int v = int'(flit[F_VC_HI:F_VC_LO]);
      noc_packet p;
      flits_received++;
      // Data bytes that a write's strobes leave out may be unknown; they are checked at delivery
      if ($isunknown(flit[FLIT_W-1:PAYLOAD_W]) || (flit[F_HEAD] && $isunknown(flit)))
        fail($sformatf("side %0d: flit has unknown control or header bits: %h", side, flit));
      if (occupancy[v] >= VC_DEPTH)
        fail($sformatf("side %0d: flit on VC %0d with no credit (%0d buffered, credits held %0d)", side, v, occupancy[v],
                       hold_credits[v]));
      else occupancy[v]++;
      if (flit[138:128] != '0) fail($sformatf("side %0d: reserved flit bits set: %h", side, flit));
      if (flit[F_POISON] && (!flit[F_TAIL] || flit[F_HEAD])) fail($sformatf("side %0d: poison off a tail: %h", side, flit));

      if (flit[F_HEAD]) begin
        if (assembling[v] != null) begin
          fail($sformatf("side %0d: head on VC %0d inside the open packet %s", side, v, assembling[v].describe()));
          assembling[v] = null;
        end
        p = new();
        p.parse_head(flit);
        p.flits.push_back(flit);
        if (p.length() == 1) begin
          if (!flit[F_TAIL]) fail($sformatf("side %0d: one-flit packet without a tail: %s", side, p.describe()));
          deliver(p);
        end else begin
          if (flit[F_TAIL]) fail($sformatf("side %0d: five-flit packet with a tail on its head: %s", side, p.describe()));
          assembling[v] = p;
        end
        return;
      end

      if (assembling[v] == null) begin
        fail($sformatf("side %0d: data flit on VC %0d with no open packet: %h", side, v, flit));
        return;
      end
      p = assembling[v];
      p.flits.push_back(flit);
      if (flit[F_POISON]) begin
        p.poisoned = 1;
        assembling[v] = null;
        p.parse_data();
        deliver(p);
      end else if (p.flits.size() == 5) begin
        if (!flit[F_TAIL]) fail($sformatf("side %0d: fifth flit without a tail: %s", side, p.describe()));
        assembling[v] = null;
        p.parse_data();
        deliver(p);
      end else if (flit[F_TAIL]) begin
        fail($sformatf("side %0d: tail after %0d flits: %s", side, p.flits.size(), p.describe()));
        assembling[v] = null;
      end
    endfunction

    function void deliver(noc_packet p);
      noc_packet response;
      if (trace) $display("%0t side %0d received %s%s", $time, side, p.describe(), p.poisoned ? " poisoned" : "");
      packets_received++;
      if (p.poisoned) packets_poisoned++;
      last_head_arrival_time = now;
      if (record_arrivals) arrival_src.push_back(p.src);
      for (int b = 0; b < 64; b++) begin
        if ((p.opcode != OP_WRITE_REQ || p.strobe[b]) && !p.poisoned && p.length() > 1 && $isunknown(p.data[8*b +: 8]))
          fail($sformatf("side %0d: unknown data byte %0d in %s", side, b, p.describe()));
      end
      if (node_side(p.dest) == side && p.src[5:3] == SEG_ID && !is_response(p.opcode) && p.opcode != OP_CONFIG) begin
        response = model.remote_request(side, p, poison_percent > 0 && chance(poison_percent), cycle);
        if (response == null) return;
        if (withhold_responses) withheld.push_back(response);
        else owe(response);
      end else if (node_side(p.dest) == side && p.src == MEM_NODE && is_response(p.opcode)) begin
        model.neighbour_response(side, p);
      end else begin
        model.pass_arrive(side, p);
      end
    endfunction

    // The remote memory answers in arrival order
    function void owe(noc_packet response);
      longint due = cycle + longint'(random_range(response_delay_min, response_delay_max));
      if (owed_due.size() > 0) begin
        if (owed_due[$] > due) due = owed_due[$];
      end
      owed.push_back(response);
      owed_due.push_back(due);
    endfunction

    function void respond_step();
      while (owed.size() > 0 && !in_reset) begin
        if (owed_due[0] > cycle) break;
        send(owed.pop_front());
        void'(owed_due.pop_front());
      end
    endfunction

    function void release_withheld();
      while (withheld.size() > 0) owe(withheld.pop_front());
    endfunction

    // Packets from the test
    function void send(noc_packet p);
      if (p.vc >= NUM_VCS) fail($sformatf("bench: packet on VC %0d of %0d: %s", p.vc, NUM_VCS, p.describe()));
      p.source_side = side;
      p.flits_sent = 0;
      p.build();
      send_queue.push_back(p);
    endfunction

    function noc_packet memory_request(bit write, logic [33:0] line_address, line_t data, line_strobe_t strobe,
                                       int src_local, int cut_after = -1, bit tail_dropped = 0,
                                       int short_after = -1, int vc = -1);
      noc_packet p = new();
      p.cut_after = write ? cut_after : -1;
      p.tail_dropped = tail_dropped;
      p.short_after = write ? short_after : -1;
      p.opcode = write ? OP_WRITE_REQ : OP_READ_REQ;
      p.dest = MEM_NODE;
      p.src = {neighbour_seg, 3'(src_local)};
      p.tag = next_tag++;
      p.line_address = line_address;
      p.strobe = write ? strobe : '0;
      p.data = write ? data : '0;
      p.status = ST_OKAY;
      p.vc = vc >= 0 ? vc : class_vc(0, p.dest, '1);
      void'(model.neighbour_issue(side, p, cycle));
      send(p);
      return p;
    endfunction

    function noc_packet pass_through(logic [5:0] dest, bit long_packet, int vc = -1, int cut_after = -1,
                                     bit tail_dropped = 0);
      noc_packet p = new();
      p.cut_after = long_packet ? cut_after : -1;
      p.tail_dropped = tail_dropped;
      p.opcode = long_packet ? OP_WRITE_REQ : OP_READ_REQ;
      if (vc >= REQUEST_VCS) p.opcode = long_packet ? OP_READ_RESP : OP_WRITE_ACK;
      p.dest = dest;
      p.src = {neighbour_seg, 3'(random_range(0, 4))};
      p.tag = next_tag++;
      p.line_address = {random_word(), 2'(random_word())};
      p.strobe = long_packet ? {random_word(), random_word()} : '0;
      p.data = '0;
      for (int i = 0; i < 16 && long_packet; i++) p.data[32*i +: 32] = random_word();
      p.status = ST_OKAY;
      p.vc = vc >= 0 ? vc : class_vc(0, dest, '1);
      p.source_side = side;
      p.build();
      model.pass_issue(side, p);
      if (pass_optional) model.pass_relax(1 - side);
      send(p);
      return p;
    endfunction

    function noc_packet config_packet(logic [5:0] dest, logic [11:0] address, logic [31:0] data, int vc = -1);
      noc_packet p = new();
      p.opcode = OP_CONFIG;
      p.dest = dest;
      p.src = {neighbour_seg, 3'd0};
      p.tag = next_tag++;
      p.line_address = {22'd0, address};
      p.strobe = {32'd0, data};
      p.data = '0;
      p.status = ST_OKAY;
      p.vc = vc >= 0 ? vc : class_vc(0, dest, '1);
      p.source_side = side;
      p.build();
      if (dest[5:3] == SEG_ID) begin
        if (dest[2:0] <= 3'd4) model.config_write(int'(dest[2:0]), address, data);
      end else begin
        model.pass_issue(side, p);
      end
      send(p);
      return p;
    endfunction

    function int queued();
      int count = send_queue.size() + owed.size();
      for (int v = 0; v < NUM_VCS; v++) if (active[v] != null) count++;
      return count;
    endfunction

    function bit mid_packet();
      for (int v = 0; v < NUM_VCS; v++) if (open_packet(v)) return 1;
      return 0;
    endfunction

    function bit credits_full();
      for (int v = 0; v < NUM_VCS; v++) if (credits[v] != VC_DEPTH) return 0;
      return 1;
    endfunction

    function string credit_text();
      string text = "";
      for (int v = 0; v < NUM_VCS; v++) text = {text, $sformatf(" %0d", credits[v])};
      return text;
    endfunction

    // Reset of the neighbour segment: its sender drops what it holds and its memory forgets
    function void reset_begin();
      in_reset = 1'b1;
      model.neighbour_reset(side);
      for (int v = 0; v < NUM_VCS; v++) begin
        if (active[v] != null) begin
          if (active[v].dest == MEM_NODE) model.neighbour_cut(side, active[v]);
        end
        active[v] = null;
        occupancy[v] = 0;
        assembling[v] = null;
        credits[v] = 0;
      end
      foreach (send_queue[i]) if (send_queue[i].dest == MEM_NODE) model.neighbour_cut(side, send_queue[i]);
      send_queue.delete();
      owed.delete();
      owed_due.delete();
      withheld.delete();
    endfunction

    function void reset_end(logic rx_up);
      in_reset = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) credits[v] = VC_DEPTH;
      up_before = rx_up === 1'b1;
    endfunction
  endclass

  // AXI4 master on one fabric port
  class noc_fabric_master;
    int port;
    noc_model model;

    // Controls set by the test
    int gap_percent = 0;
    int rready_percent = 100;
    int bready_percent = 100;
    bit rready_hold;
    bit bready_hold;
    bit address_forbidden;
    bit check_x;
    bit expect_timeout;

    // Pins driven next
    logic [AXI_ID_W-1:0] awid;
    logic [AXI_ADDR_W-1:0] awaddr;
    logic [7:0] awlen;
    logic [2:0] awsize;
    logic [1:0] awburst;
    bit awvalid;
    logic [AXI_DATA_W-1:0] wdata;
    logic [AXI_STRB_W-1:0] wstrb;
    bit wlast;
    bit wvalid;
    bit bready;
    logic [AXI_ID_W-1:0] arid;
    logic [AXI_ADDR_W-1:0] araddr;
    logic [7:0] arlen;
    logic [2:0] arsize;
    logic [1:0] arburst;
    bit arvalid;
    bit rready;

    // Figures
    longint r_beats;
    longint b_count;
    longint b_lines;
    longint ar_count;
    longint aw_count;
    realtime last_ar_time;
    realtime now;

    // WVALID stays low before this beat of the burst at the head of the W queue
    int w_stop_beat = -1;

    axi_txn aw_queue[$];
    axi_txn w_queue[$];
    axi_txn ar_queue[$];
    axi_txn aw_current;
    axi_txn ar_current;
    int w_beat;
    bit r_stalled;
    bit b_stalled;
    logic [AXI_ID_W+AXI_DATA_W+2:0] r_held;
    logic [AXI_ID_W+1:0] b_held;

    function new(int port);
      this.port = port;
      model = model_instance();
      awid = '0;
      awaddr = '0;
      awlen = '0;
      awsize = '0;
      awburst = '0;
      wdata = '0;
      wstrb = '0;
      arid = '0;
      araddr = '0;
      arlen = '0;
      arsize = '0;
      arburst = '0;
    endfunction

    function void reset();
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
      rready = 0;
      bready = 0;
      aw_queue.delete();
      w_queue.delete();
      ar_queue.delete();
      aw_current = null;
      ar_current = null;
      w_beat = 0;
      r_stalled = 0;
      b_stalled = 0;
    endfunction

    function void step(logic awready, logic wready, logic [AXI_ID_W-1:0] bid, logic [1:0] bresp, logic bvalid,
                       logic arready, logic [AXI_ID_W-1:0] rid, logic [AXI_DATA_W-1:0] rdata, logic [1:0] rresp,
                       logic rlast, logic rvalid, realtime time_now);
      now = time_now;
      if (check_x && $isunknown({awready, wready, arready, bvalid, rvalid}))
        fail($sformatf("fab%0d: ready or valid unknown", port));
      response_step(bid, bresp, bvalid, rid, rdata, rresp, rlast, rvalid);
      address_step(awready, arready);
      write_data_step(wready);
      rready = !rready_hold && (rready_percent >= 100 || chance(rready_percent));
      bready = !bready_hold && (bready_percent >= 100 || chance(bready_percent));
    endfunction

    // Responses go to the model; a stalled response must hold still
    function void response_step(logic [AXI_ID_W-1:0] bid, logic [1:0] bresp, logic bvalid, logic [AXI_ID_W-1:0] rid,
                                logic [AXI_DATA_W-1:0] rdata, logic [1:0] rresp, logic rlast, logic rvalid);
      if (r_stalled && (rvalid !== 1'b1 || {rid, rdata, rresp, rlast} !== r_held))
        fail($sformatf("fab%0d: R changed while RVALID waited for RREADY", port));
      if (b_stalled && (bvalid !== 1'b1 || {bid, bresp} !== b_held))
        fail($sformatf("fab%0d: B changed while BVALID waited for BREADY", port));
      r_stalled = rvalid === 1'b1 && !rready;
      b_stalled = bvalid === 1'b1 && !bready;
      r_held = {rid, rdata, rresp, rlast};
      b_held = {bid, bresp};
      if (rvalid === 1'b1 && rready) begin
        r_beats++;
        model.axi_rbeat(port, rid, rdata, rresp, rlast, longint'(now));
      end
      if (bvalid === 1'b1 && bready) begin
        b_count++;
        if (model.writes[port][bid].size() > 0) b_lines += model.writes[port][bid][0].lines.size();
        model.axi_bresp(port, bid, bresp, longint'(now));
      end
    endfunction

    function void address_step(logic awready, logic arready);
      if (awvalid && awready === 1'b1) begin
        if (address_forbidden) fail($sformatf("fab%0d: AW accepted while the network side is in reset", port));
        model.axi_issue(aw_current, longint'(now));
        w_queue.push_back(aw_current);
        aw_current = null;
        aw_count++;
      end
      if (aw_current == null) begin
        if (aw_queue.size() > 0 && !(gap_percent > 0 && chance(gap_percent))) begin
          aw_current = aw_queue.pop_front();
          awid = aw_current.id;
          awaddr = aw_current.address;
          awlen = aw_current.len;
          awsize = aw_current.size;
          awburst = aw_current.burst;
          awvalid = 1'b1;
        end else begin
          awvalid = 1'b0;
        end
      end

      if (arvalid && arready === 1'b1) begin
        if (address_forbidden) fail($sformatf("fab%0d: AR accepted while the network side is in reset", port));
        model.axi_issue(ar_current, longint'(now));
        last_ar_time = now;
        ar_current = null;
        ar_count++;
      end
      if (ar_current == null) begin
        if (ar_queue.size() > 0 && !(gap_percent > 0 && chance(gap_percent))) begin
          ar_current = ar_queue.pop_front();
          arid = ar_current.id;
          araddr = ar_current.address;
          arlen = ar_current.len;
          arsize = ar_current.size;
          arburst = ar_current.burst;
          arvalid = 1'b1;
        end else begin
          arvalid = 1'b0;
        end
      end
    endfunction

    // Write beats follow their AW, in order
    function void write_data_step(logic wready);
      if (wvalid && wready === 1'b1) begin
        model.axi_wbeat(w_queue[0], w_beat, longint'(now));
        w_beat++;
        if (w_beat == w_queue[0].beats) begin
          w_queue[0].w_done = 1;
          void'(w_queue.pop_front());
          w_beat = 0;
        end
      end else if (wvalid) begin
        return;
      end
      if (w_queue.size() > 0 && w_beat == w_stop_beat) begin
        wvalid = 1'b0;
      end else if (w_queue.size() > 0 && !(gap_percent > 0 && chance(gap_percent))) begin
        wdata = w_queue[0].wdata[w_beat];
        wstrb = w_queue[0].wstrb[w_beat];
        wlast = w_beat == w_queue[0].beats - 1;
        wvalid = 1'b1;
      end else begin
        wvalid = 1'b0;
      end
    endfunction

    // Bursts from the test
    function axi_txn make(bit write, logic [3:0] id, logic [39:0] address, int len, int size, int burst,
                          bit random_strobes);
      axi_txn t = new();
      logic [255:0] data;
      t.port = port;
      t.write = write;
      t.id = id;
      t.address = address;
      t.len = 8'(len);
      t.size = 3'(size);
      t.burst = 2'(burst);
      t.beats = len + 1;
      t.timeout_expected = expect_timeout;
      if (write) begin
        for (int i = 0; i <= len; i++) begin
          for (int w = 0; w < 8; w++) data[32*w +: 32] = random_word();
          t.wdata.push_back(data);
          t.wstrb.push_back(random_strobes ? random_word() : 32'hffff_ffff);
        end
      end
      return t;
    endfunction

    function axi_txn read(logic [3:0] id, logic [39:0] address, int len, int size = 5, int burst = 1);
      axi_txn t = make(0, id, address, len, size, burst, 0);
      ar_queue.push_back(t);
      return t;
    endfunction

    function axi_txn write(logic [3:0] id, logic [39:0] address, int len, int size = 5, int burst = 1,
                           bit random_strobes = 0);
      axi_txn t = make(1, id, address, len, size, burst, random_strobes);
      aw_queue.push_back(t);
      return t;
    endfunction

    function int queued();
      return aw_queue.size() + w_queue.size() + ar_queue.size() + int'(aw_current != null) + int'(ar_current != null);
    endfunction
  endclass

  // DDR controller on the mc_ port: in-order commands, read data out of order by tag
  class noc_controller;
    noc_model model;

    // Controls set by the test
    int ready_percent = 100;
    int wready_percent = 100;
    int latency_min = 6;
    int latency_max = 40;
    int error_percent = 0;
    bit interleave = 1;
    bit withhold_enable;
    bit withhold_all;
    logic [LINE_ADDR_W-1:0] withhold_line = '0;
    bit check_x;
    bit idle_forbidden;
    bit trace;

    // Pins driven next
    bit cmd_ready;
    bit wdata_ready;
    bit rdata_valid;
    logic [MC_DATA_W-1:0] rdata;
    logic [MC_TAG_W-1:0] rdata_tag;
    bit rdata_last;
    bit rdata_err;

    // Figures
    longint write_commands;
    longint read_commands;
    longint read_beats;
    longint reads_completed;
    longint cycle;

    typedef struct packed {
      logic                   write;
      logic [LINE_ADDR_W-1:0] line_address;
      logic [MC_TAG_W-1:0]    tag;
    } command_t;

    command_t commands[$];
    logic [MC_DATA_W-1:0] beat_data[$];
    logic [MC_STRB_W-1:0] beat_strobe[$];
    line_t storage[logic [LINE_ADDR_W-1:0]];
    bit busy[32];
    bit withheld[32];
    line_t tag_line[32];
    longint tag_due[32];
    int tag_beat[32];
    bit tag_error[32];
    int current = -1;
    bit second_beat;
    int writes_since_reset;
    int beats_since_reset;

    // Command log and a watched read line
    bit record_commands;
    logic [LINE_ADDR_W-1:0] command_log[$];
    logic [LINE_ADDR_W-1:0] watch_line = '0;
    longint watch_reads;

    function new();
      model = model_instance();
      rdata = '0;
      rdata_tag = '0;
    endfunction

    function void reset();
      commands.delete();
      beat_data.delete();
      beat_strobe.delete();
      for (int t = 0; t < 32; t++) begin
        busy[t] = 0;
        withheld[t] = 0;
      end
      current = -1;
      second_beat = 0;
      writes_since_reset = 0;
      beats_since_reset = 0;
      cmd_ready = 0;
      wdata_ready = 0;
      rdata_valid = 0;
      rdata_last = 0;
      rdata_err = 0;
    endfunction

    function void step(logic cmd_valid, logic cmd_write, logic [LINE_ADDR_W-1:0] cmd_addr, logic [MC_TAG_W-1:0] cmd_tag,
                       logic wdata_valid, logic [MC_DATA_W-1:0] wdata, logic [MC_STRB_W-1:0] wdata_strb,
                       logic wdata_last);
      cycle++;
      if (check_x && $isunknown({cmd_valid, wdata_valid})) fail("controller port: valid unknown");
      if (cmd_valid === 1'b1 && cmd_ready) begin
        if (idle_forbidden) fail("controller port: command while the memory partition is in reset");
        if ($isunknown({cmd_write, cmd_addr, cmd_tag})) fail("controller port: command has unknown bits");
        commands.push_back('{cmd_write, cmd_addr, cmd_tag});
        if (record_commands) command_log.push_back(cmd_addr);
        if (!cmd_write && cmd_addr == watch_line) watch_reads++;
        if (trace) $display("%0t controller takes %s line %0h tag %0d", $time, cmd_write ? "write" : "read", cmd_addr, cmd_tag);
        if (cmd_write) begin
          write_commands++;
          writes_since_reset++;
        end else begin
          read_commands++;
        end
      end
      if (wdata_valid === 1'b1 && wdata_ready) begin
        if (idle_forbidden) fail("controller port: write data while the memory partition is in reset");
        if (wdata_last !== second_beat) fail($sformatf("controller port: wdata_last %0b on beat %0d", wdata_last, second_beat));
        if (beats_since_reset >= 2 * writes_since_reset) fail("controller port: write data ahead of its command");
        beats_since_reset++;
        second_beat = !second_beat;
        beat_data.push_back(wdata);
        beat_strobe.push_back(wdata_strb);
      end
      execute_step();
      return_step();
      cmd_ready = ready_percent >= 100 || chance(ready_percent);
      wdata_ready = wready_percent >= 100 || chance(wready_percent);
    endfunction

    // Commands complete in issue order; a write waits for its two beats
    function void execute_step();
      command_t c;
      line_t data;
      line_strobe_t strobe;
      while (commands.size() > 0) begin
        c = commands[0];
        if (c.write) begin
          if (beat_data.size() < 2) break;
          data = {beat_data[1], beat_data[0]};
          strobe = {beat_strobe[1], beat_strobe[0]};
          void'(beat_data.pop_front());
          void'(beat_data.pop_front());
          void'(beat_strobe.pop_front());
          void'(beat_strobe.pop_front());
          storage[c.line_address] = merge_line(line_of(c.line_address), data, strobe);
          model.mc_write(c.line_address, data, strobe);
        end else begin
          if (busy[c.tag]) fail($sformatf("controller port: read tag %0d issued while still outstanding", c.tag));
          busy[c.tag] = 1;
          tag_line[c.tag] = line_of(c.line_address);
          tag_due[c.tag] = cycle + longint'(random_range(latency_min, latency_max));
          tag_beat[c.tag] = 0;
          tag_error[c.tag] = 0;
          withheld[c.tag] = withhold_all || (withhold_enable && c.line_address == withhold_line);
          model.mc_read(c.line_address, int'(c.tag));
        end
        void'(commands.pop_front());
      end
    endfunction

    function line_t line_of(logic [LINE_ADDR_W-1:0] line_address);
      if (storage.exists(line_address)) return storage[line_address];
      return default_line(MEM_NODE, line_address);
    endfunction

    // One beat a cycle while any tag is due
    function void return_step();
      int chosen = -1;
      int candidates[$];
      bit error;
      if (current >= 0 && !interleave) begin
        chosen = current;
      end else begin
        for (int t = 0; t < 32; t++) begin
          if (busy[t] && !withheld[t] && tag_due[t] <= cycle) candidates.push_back(t);
        end
        if (candidates.size() > 0) chosen = candidates[random_range(0, candidates.size() - 1)];
      end
      rdata_valid = 0;
      rdata_last = 0;
      rdata_err = 0;
      if (chosen < 0) return;
      error = error_percent > 0 && chance(error_percent);
      rdata_valid = 1;
      rdata = tag_line[chosen][256*tag_beat[chosen] +: 256];
      rdata_tag = 5'(chosen);
      rdata_last = tag_beat[chosen] == 1;
      rdata_err = error;
      tag_error[chosen] |= error;
      read_beats++;
      if (tag_beat[chosen] == 1) begin
        busy[chosen] = 0;
        current = -1;
        reads_completed++;
        if (trace) $display("%0t controller returns tag %0d%s", $time, chosen, tag_error[chosen] ? " with an error" : "");
        model.mc_read_done(chosen, tag_error[chosen]);
      end else begin
        tag_beat[chosen] = 1;
        current = chosen;
      end
    endfunction

    function void release_withheld();
      for (int t = 0; t < 32; t++) withheld[t] = 0;
      withhold_enable = 0;
      withhold_all = 0;
    endfunction

    function int withheld_count();
      int count = 0;
      for (int t = 0; t < 32; t++) if (busy[t] && withheld[t]) count++;
      return count;
    endfunction

    function int outstanding();
      int count = commands.size();
      for (int t = 0; t < 32; t++) if (busy[t]) count++;
      return count;
    endfunction

    function int leftover_beats();
      return beat_data.size();
    endfunction
  endclass

  // Traffic the tests ask for, spread over the components
  class noc_stimulus;
    localparam logic [5:0] WEST_MEM = {SEG_ID - 3'd1, LOCAL_MEM};
    localparam logic [5:0] EAST_MEM = {SEG_ID + 3'd1, LOCAL_MEM};
    localparam logic [5:0] FAR_WEST_MEM = {SEG_ID - 3'd2, LOCAL_MEM};
    localparam logic [5:0] FAR_EAST_MEM = {SEG_ID + 3'd2, LOCAL_MEM};
    localparam int REGION_LOCAL = 0;
    localparam int REGION_WEST = 1;
    localparam int REGION_EAST = 2;
    localparam int REGION_FAR_WEST = 3;
    localparam int REGION_FAR_EAST = 4;
    localparam int REGION_UNMAPPED = 15;
    localparam int OWNER_SHARED = 7;

    noc_model model;
    noc_neighbour west;
    noc_neighbour east;
    noc_neighbour neighbours[2];
    noc_fabric_master fab[4];
    noc_controller mc;

    function new(noc_neighbour west, noc_neighbour east, noc_fabric_master fab0, noc_fabric_master fab1,
                 noc_fabric_master fab2, noc_fabric_master fab3, noc_controller mc);
      model = model_instance();
      this.west = west;
      this.east = east;
      neighbours[SIDE_WEST] = west;
      neighbours[SIDE_EAST] = east;
      fab[0] = fab0;
      fab[1] = fab1;
      fab[2] = fab2;
      fab[3] = fab3;
      this.mc = mc;
    endfunction

    // Address bits 39:36 pick the region, 23:21 the owner of the line, 20:6 the line
    function logic [39:0] address_of(int region, int owner, int line_index);
      return {4'(region), 12'd0, 3'(owner), 15'(line_index), 6'd0};
    endfunction

    function logic [33:0] line_of(int region, int owner, int line_index);
      logic [39:0] address = address_of(region, owner, line_index);
      return address[39:6];
    endfunction

    // Configuration packets from an edge
    function void config_write(int side, int part, logic [11:0] address, logic [31:0] data);
      void'(neighbours[side].config_packet({SEG_ID, 3'(part)}, address, data));
    endfunction

    function void map_region(int side, int part, int region, int top_bits, logic [5:0] node);
      config_write(side, part, 12'h080 + 12'(4 * region), {4'd0, 4'(top_bits), 24'd0});
      config_write(side, part, 12'h081 + 12'(4 * region), 32'h0f00_0000);
      config_write(side, part, 12'h082 + 12'(4 * region), {1'b1, 25'd0, node});
    endfunction

    function void map_all(int side);
      for (int r = 0; r < 4; r++) begin
        config_write(side, r, 12'h081, 32'h0f00_0000);
        map_region(side, r, 1, REGION_WEST, WEST_MEM);
        map_region(side, r, 2, REGION_EAST, EAST_MEM);
        map_region(side, r, 3, REGION_FAR_WEST, FAR_WEST_MEM);
        map_region(side, r, 4, REGION_FAR_EAST, FAR_EAST_MEM);
      end
    endfunction

    // A legal burst inside one 4 KB page, at an unaligned start
    function void random_burst(int port, int region, bit write, int max_len, int id = -1);
      int len = random_range(0, max_len);
      int start_beat = random_range(0, 127 - len);
      int page = random_range(0, 7);
      int owner = write ? port : (chance(30) ? OWNER_SHARED : port);
      logic [39:0] address = address_of(region, owner, page * 64) + 40'(start_beat * 32) + 40'(random_range(0, 31));
      logic [3:0] burst_id = id >= 0 ? 4'(id) : 4'(random_range(0, 15));
      if (write) void'(fab[port].write(burst_id, address, len, 5, 1, chance(30)));
      else void'(fab[port].read(burst_id, address, len));
    endfunction

    // Unsupported types and sizes, and unmapped addresses
    function void random_odd_burst(int port);
      int kind = random_range(0, 3);
      int len = random_range(0, 7);
      logic [39:0] address = address_of(REGION_LOCAL, port, 64 * random_range(0, 3) + random_range(0, 56));
      logic [3:0] id = 4'(random_range(0, 15));
      bit write = chance(50);
      int size = kind == 2 ? 4 : 5;
      int burst = kind == 0 ? 2 : (kind == 1 ? 0 : 1);
      if (kind == 3) address = address_of(REGION_UNMAPPED, port, 64 * random_range(0, 3) + random_range(0, 56));
      if (write) void'(fab[port].write(id, address, len, size, burst));
      else void'(fab[port].read(id, address, len, size, burst));
    endfunction

    function int random_region(bit remote);
      if (!remote) return REGION_LOCAL;
      case (random_range(0, 5))
        0, 1: return REGION_LOCAL;
        2: return REGION_WEST;
        3: return REGION_EAST;
        4: return REGION_FAR_WEST;
        default: return REGION_FAR_EAST;
      endcase
    endfunction

    // Neighbour traffic
    function noc_packet neighbour_memory(int side, bit write, int line_index, bit random_strobes = 0, int cut_after = -1,
                                         bit tail_dropped = 0, int short_after = -1);
      line_t data;
      line_strobe_t strobe = random_strobes ? {random_word(), random_word()} : '1;
      int owner = side == SIDE_WEST ? SOURCE_WEST : SOURCE_EAST;
      for (int i = 0; i < 16; i++) data[32*i +: 32] = random_word();
      if (!write && chance(30)) owner = OWNER_SHARED;
      return neighbours[side].memory_request(write, line_of(REGION_LOCAL, owner, line_index), data, strobe,
                                             random_range(0, 3), cut_after, tail_dropped, short_after);
    endfunction

    function logic [5:0] far_node(int side);
      logic [2:0] segment = side == SIDE_WEST ? 3'(random_range(0, SEG_ID - 1)) : 3'(random_range(SEG_ID + 1, 7));
      return {segment, 3'(random_range(0, 7))};
    endfunction

    function noc_packet neighbour_pass(int side, bit long_packet, int vc = -1);
      return neighbours[side].pass_through(far_node(1 - side), long_packet, vc);
    endfunction

    function void background(int fabric_bursts, int neighbour_packets, bit remote, int max_len = 7);
      for (int n = 0; n < fabric_bursts; n++) begin
        for (int p = 0; p < 4; p++) random_burst(p, random_region(remote), chance(50), max_len);
      end
      for (int n = 0; n < neighbour_packets; n++) begin
        for (int side = 0; side < 2; side++) begin
          if (chance(50)) void'(neighbour_memory(side, chance(50), random_range(0, 63), chance(30)));
          else void'(neighbour_pass(side, chance(60)));
        end
      end
    endfunction

    function void set_gaps(int master_gap, int ready_percent, int neighbour_gap);
      foreach (fab[p]) begin
        fab[p].gap_percent = master_gap;
        fab[p].rready_percent = ready_percent;
        fab[p].bready_percent = ready_percent;
      end
      west.gap_percent = neighbour_gap;
      east.gap_percent = neighbour_gap;
    endfunction

    function void set_x_checks(bit enable);
      west.check_x = enable;
      east.check_x = enable;
      mc.check_x = enable;
      foreach (fab[p]) fab[p].check_x = enable;
    endfunction

    function void set_forbidden(bit value);
      foreach (fab[p]) fab[p].address_forbidden = value;
    endfunction

    function int queued();
      return west.queued() + east.queued() + fab[0].queued() + fab[1].queued() + fab[2].queued() + fab[3].queued();
    endfunction

    function int busy();
      return model.outstanding() + queued();
    endfunction

    function int others_outstanding(int port);
      int count = model.neighbour_outstanding() + model.pass_outstanding();
      for (int p = 0; p < 4; p++) if (p != port) count += model.port_outstanding(p);
      return count;
    endfunction

    function void report_state();
      $display("fabric outstanding %0d, neighbour %0d, pass-through %0d", model.fabric_outstanding(),
               model.neighbour_outstanding(), model.pass_outstanding());
      $display("west queued %0d credits%s, east queued %0d credits%s", west.queued(), west.credit_text(), east.queued(),
               east.credit_text());
      $display("masters queued %0d %0d %0d %0d, controller outstanding %0d", fab[0].queued(), fab[1].queued(),
               fab[2].queued(), fab[3].queued(), mc.outstanding());
    endfunction

    // After a drain: credits home, no stray write beats, nothing left that was required
    function void check_drained(string what, int cycles, bit drained);
      if (!drained) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles", what, cycles));
        report_state();
        model.report_outstanding();
      end
      model.forget_optional();
      if (!west.credits_full() || !east.credits_full())
        fail($sformatf("%s: credits at the edges not back to full: west%s, east%s", what, west.credit_text(),
                       east.credit_text()));
      if (mc.leftover_beats() != 0) fail($sformatf("%s: %0d write beats with no command", what, mc.leftover_beats()));
    endfunction
  endclass

endpackage
