// Fabric side of the adapter. It splits AXI bursts into one packet per 64-byte
// line and turns completed packets back into R beats and B responses. Each packet
// holds a slot (the low tag bits, which also pick its macro entries) until the
// master has taken its response. Completions may arrive in any order, so we mark
// each slot done and answer the slots in tag order, which keeps every ID and
// every burst in order. While the noc side is down, busy slots are done with SLVERR.
// A tag cut by a time-out or by a reset of either side is retired, and the tag
// counter skips it until the drain time has passed.
module noc_fab_slave
  import noc_pkg::*;
(
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   noc_reset_n,
  input  logic                   scan_en,
  output logic                   fab_gclk,

  // AXI4 slave
  input  logic [AXI_ID_W-1:0]    fab_awid,
  input  logic [AXI_ADDR_W-1:0]  fab_awaddr,
  input  logic [7:0]             fab_awlen,
  input  logic [2:0]             fab_awsize,
  input  logic [1:0]             fab_awburst,
  input  logic                   fab_awvalid,
  output logic                   fab_awready,
  input  logic [AXI_STRB_W-1:0]  fab_wstrb,
  input  logic                   fab_wvalid,
  output logic                   fab_wready,
  output logic [AXI_ID_W-1:0]    fab_bid,
  output logic [1:0]             fab_bresp,
  output logic                   fab_bvalid,
  input  logic                   fab_bready,
  input  logic [AXI_ID_W-1:0]    fab_arid,
  input  logic [AXI_ADDR_W-1:0]  fab_araddr,
  input  logic [7:0]             fab_arlen,
  input  logic [2:0]             fab_arsize,
  input  logic [1:0]             fab_arburst,
  input  logic                   fab_arvalid,
  output logic                   fab_arready,
  output logic [AXI_ID_W-1:0]    fab_rid,
  output logic [AXI_DATA_W-1:0]  fab_rdata,
  output logic [1:0]             fab_rresp,
  output logic                   fab_rlast,
  output logic                   fab_rvalid,
  input  logic                   fab_rready,

  // Link state, synchronized from the noc side
  input  logic                   noc_ready,
  output logic                   fab_ready,
  input  logic                   drain_tick,

  // Address map and tag handshake
  input  logic [8*63-1:0]        map_snapshot,
  output logic                   map_request,
  input  logic                   map_acknowledge,
  input  logic                   map_dirty,

  // Packet heads to the noc side
  output logic                   head_valid,
  output logic [119:0]           head_data,
  input  logic                   head_ready,

  // Completed slots from the noc side
  input  logic                   response_valid,
  input  logic [7:0]             response_data,
  output logic                   response_ready,

  // Macro ports
  output logic                   request_write,
  output logic [5:0]             request_address,
  output logic                   response_read,
  output logic [5:0]             response_address,
  input  logic [AXI_DATA_W-1:0]  response_rdata
);

  localparam int SLOTS = 32;
  localparam int SLOT_W = 5;
  localparam int IDS = 1 << AXI_ID_W;
  localparam int REGION_W = 63;
  localparam int COUNT_W = 6;
  localparam int TARGET_W = NODE_W + 1;

  logic running;
  logic flushed;
  logic clock_enable;

  // Clock gate for the whole fab side but the link and map handshakes
  noc_clock_gate u_clock_gate (
    .clk         (fab_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (fab_gclk)
  );

  // Link state
  // The side goes up only after it has seen the noc side down, so that both
  // ends of every crossing FIFO have been reset before either end restarts.
  typedef enum logic [1:0] {
    LINK_DOWN  = 2'd0,
    LINK_READY = 2'd1,
    LINK_UP    = 2'd2
  } link_state_t;

  link_state_t link_state;
  logic        noc_was_down;
  logic        fab_ready_q;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      link_state <= LINK_DOWN;
      noc_was_down <= 1'b0;
      fab_ready_q <= 1'b0;
    end else begin
      case (link_state)
        LINK_DOWN: begin
          if (!noc_ready)
            noc_was_down <= 1'b1;
          if ((noc_was_down || !noc_ready) && flushed) begin
            link_state <= LINK_READY;
            fab_ready_q <= 1'b1;
          end
        end
        LINK_READY: begin
          noc_was_down <= 1'b0;
          if (noc_ready)
            link_state <= LINK_UP;
        end
        default: begin
          if (!noc_ready) begin
            link_state <= LINK_DOWN;
            noc_was_down <= 1'b1;
            fab_ready_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign running = (link_state == LINK_UP) && noc_ready;

  // Kept state
  // The tag counter and the records of retired tags outlast a reset of either
  // side alone, so a tag that is still live is never given out again, whatever
  // resets follow. Both resets at once, as at power-on, bring them to a known
  // state, and then the port gives out no tag for the drain time (see Retired
  // tags), since any tag may still be live when the resets come in mid-traffic.
  // Both sides are seen in reset at once for as long as the second copy of the
  // noc side's reset lags its release, so resets that nearly touch count too.
  logic records_clear;

  assign records_clear = !fab_rst_n && !noc_reset_n;
  // fab_ready crosses to noc_clk, so it comes straight from a register: a decode
  // of the two state bits could glitch into the synchronizer
  assign fab_ready = fab_ready_q;

  // Shadow address map
  logic map_loading;
  logic map_valid;
  logic map_load;
  logic map_clk;

  logic map_start;

  assign map_load = map_loading && (map_acknowledge == map_request);
  assign map_start = running && !map_loading && (!map_valid || map_dirty);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      map_request <= 1'b0;
      map_loading <= 1'b0;
      map_valid <= 1'b0;
    end else begin
      map_request <= map_request ^ map_start;
      map_loading <= map_start || (map_loading && !map_load);

      if (!running)
        map_valid <= 1'b0;
      else if (map_load)
        map_valid <= 1'b1;
    end
  end

  noc_clock_gate u_map_gate (
    .clk         (fab_clk),
    .enable      (map_load),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  logic [8*REGION_W-1:0] map_shadow;

  always_ff @(posedge map_clk) begin
    map_shadow <= map_snapshot;
  end

  // Accepted bursts waiting for the splitters
  logic                  ar_next_valid;
  logic [AXI_ID_W-1:0]   ar_next_id;
  logic [AXI_ADDR_W-1:5] ar_next_addr;
  logic [7:0]            ar_next_len;
  logic                  ar_next_bad;
  logic                  aw_next_valid;
  logic [AXI_ID_W-1:0]   aw_next_id;
  logic [AXI_ADDR_W-1:5] aw_next_addr;
  logic [7:0]            aw_next_len;
  logic                  aw_next_bad;
  logic                  ar_promote;
  logic                  aw_promote;
  logic                  accept_open;

  assign accept_open = fab_rst_n && running && map_valid;
  assign fab_arready = accept_open && !ar_next_valid;
  assign fab_awready = accept_open && !aw_next_valid;

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n) begin
      ar_next_valid <= 1'b0;
      aw_next_valid <= 1'b0;
    end else begin
      ar_next_valid <= (fab_arvalid && fab_arready) || (ar_next_valid && !ar_promote);
      aw_next_valid <= (fab_awvalid && fab_awready) || (aw_next_valid && !aw_promote);
    end
  end

  always_ff @(posedge fab_gclk) begin
    if (fab_arvalid && fab_arready) begin
      ar_next_id <= fab_arid;
      ar_next_addr <= fab_araddr[AXI_ADDR_W-1:5];
      ar_next_len <= fab_arlen;
      ar_next_bad <= (fab_arburst != 2'b01) || (fab_arsize != 3'd5);
    end
    if (fab_awvalid && fab_awready) begin
      aw_next_id <= fab_awid;
      aw_next_addr <= fab_awaddr[AXI_ADDR_W-1:5];
      aw_next_len <= fab_awlen;
      aw_next_bad <= (fab_awburst != 2'b01) || (fab_awsize != 3'd5);
    end
  end

  // Address lookup, shared by the two channels as a burst reaches its splitter
  logic                  lookup_write;
  logic                  lookup_turn_write;
  logic [AXI_ADDR_W-1:12] lookup_page;
  logic                  lookup_bad;
  logic [1:0]            lookup_status;
  logic [NODE_W-1:0]     lookup_node;

  assign lookup_page = lookup_write ? aw_next_addr[AXI_ADDR_W-1:12] : ar_next_addr[AXI_ADDR_W-1:12];
  assign lookup_bad = lookup_write ? aw_next_bad : ar_next_bad;

  logic [7:0] region_hit;

  for (genvar region = 0; region < 8; region++) begin : g_region
    logic [27:0] base;
    logic [27:0] mask;
    assign base = map_shadow[REGION_W*region +: 28];
    assign mask = map_shadow[REGION_W*region+28 +: 28];
    assign region_hit[region] = map_shadow[REGION_W*region+62] && ((lookup_page & mask) == base);
  end

  always_comb begin
    lookup_status = ST_DECERR;
    lookup_node = '0;
    // Region 0 is tried last, so the lowest enabled match wins
    for (int region = 7; region >= 0; region--) begin
      if (region_hit[region]) begin
        lookup_status = ST_OKAY;
        lookup_node = map_shadow[REGION_W*region+56 +: NODE_W];
      end
    end
    if (lookup_bad) begin
      lookup_status = ST_SLVERR;
      lookup_node = '0;
    end
  end

  // Slot window
  logic [TAG_W-1:0]  tag_next;
  logic [TAG_W-1:0]  tag_oldest;
  logic [TAG_W-1:0]  window;
  logic [SLOT_W-1:0] slot_next;
  logic              slot_free;
  logic              slot_free_two;
  logic [SLOTS-1:0]  slot_busy;
  logic              head_room;
  logic              stage_load;

  // A slot is not taken while its tag is retired, and the tag counter steps over it.
  // While the link is down no head is sent, so the splitters drain into any slot
  // and the counter stays put, to let tag_oldest catch up with it.
  logic              next_retired;
  logic              after_retired;
  logic              tag_skip;
  logic              tags_held;

  assign window = tag_next - tag_oldest;
  assign slot_next = tag_next[SLOT_W-1:0];
  assign slot_free = !window[SLOT_W] && ((!next_retired && !tags_held) || !running);
  assign slot_free_two = slot_free && (window[SLOT_W-1:0] != {SLOT_W{1'b1}}) && (!after_retired || !running);
  assign tag_skip = !window[SLOT_W] && next_retired && !write_open && running;
  assign head_room = stage_load || !running;

  // Per-ID order tables
  logic [COUNT_W-1:0]  read_count [IDS];
  logic [TARGET_W-1:0] read_target [IDS];
  logic [COUNT_W-1:0]  write_count [IDS];
  logic [TARGET_W-1:0] write_target [IDS];

  // Read splitter
  logic                  ar_cur_valid;
  logic [AXI_ID_W-1:0]   ar_cur_id;
  logic [1:0]            ar_cur_status;
  logic [NODE_W-1:0]     ar_cur_node;
  logic [LINE_ADDR_W-1:0] ar_cur_line;
  logic                  ar_cur_half;
  logic [8:0]            ar_cur_left;
  logic [TARGET_W-1:0]   ar_cur_target;
  logic [1:0]            read_mask;
  logic [1:0]            read_beats;
  logic                  read_last;
  logic                  read_order_ok;
  logic                  read_want;
  logic                  read_fire;

  assign ar_cur_target = {ar_cur_status != ST_OKAY, ar_cur_node};
  assign read_mask = ar_cur_half ? 2'b10 : (ar_cur_left > 9'd1 ? 2'b11 : 2'b01);
  assign read_beats = (read_mask == 2'b11) ? 2'd2 : 2'd1;
  assign read_last = (ar_cur_left == {7'd0, read_beats});

  // Write splitter
  logic                  aw_cur_valid;
  logic [AXI_ID_W-1:0]   aw_cur_id;
  logic [1:0]            aw_cur_status;
  logic [NODE_W-1:0]     aw_cur_node;
  logic [LINE_ADDR_W-1:0] aw_cur_line;
  logic                  aw_cur_half;
  logic [8:0]            aw_cur_left;
  logic [TARGET_W-1:0]   aw_cur_target;
  logic                  write_open;
  logic [31:0]           strobe_low;
  logic                  write_completes;
  logic                  write_order_ok;
  logic                  write_order_held;
  logic                  write_turn;
  logic                  w_fire;
  logic                  write_push;
  logic [STRB_W-1:0]     write_strobe;

  logic [LINE_ADDR_W-1:0] aw_line_step;
  logic [8:0]            aw_left_step;
  logic [LINE_ADDR_W-1:0] aw_next_line;
  logic [8:0]            aw_next_left;

  assign aw_cur_target = {aw_cur_status != ST_OKAY, aw_cur_node};
  assign aw_line_step = aw_cur_half ? aw_cur_line + 1'b1 : aw_cur_line;
  assign aw_left_step = aw_cur_left - 9'd1;
  assign aw_next_line = aw_next_addr[AXI_ADDR_W-1:6];
  assign aw_next_left = {1'b0, aw_next_len} + 9'd1;
  assign write_completes = aw_cur_half || (aw_cur_left == 9'd1);
  assign write_order_ok = write_open || write_order_held;

  // Allocation, one head a cycle
  // Every choice below is made from registers, so that WVALID only qualifies
  // the beat that was offered. A beat that starts a two-beat packet may go with
  // a read, which then takes slot_next while the write takes the slot after it.
  // Between the two beats of a packet no read goes, so that heads leave in tag
  // order. A first beat also waits for head room, although it pushes nothing,
  // so that reads and writes share the head FIFO evenly when it is full.
  logic write_candidate;
  logic write_first;
  logic write_final;
  logic write_able;
  logic [SLOT_W-1:0] write_slot;

  assign write_candidate = aw_cur_valid && write_order_ok;
  assign write_first = write_candidate && !write_open && !write_completes && head_room;
  assign write_final = write_candidate && write_completes && (write_open || slot_free) && head_room;
  assign read_want = ar_cur_valid && read_order_ok && slot_free && head_room && !write_open;
  assign read_fire = read_want && !(write_turn && (write_final || (write_first && !slot_free_two)));

  always_comb begin
    if (read_fire)
      write_able = write_first && slot_free_two;
    else
      write_able = write_final || (write_first && slot_free);
  end

  assign write_slot = slot_next + SLOT_W'(read_fire);
  assign fab_wready = fab_rst_n && write_able;
  assign w_fire = fab_wvalid && write_able;
  assign write_push = w_fire && write_completes;

  assign write_strobe = aw_cur_half ? {fab_wstrb, write_open ? strobe_low : 32'd0} : {32'd0, fab_wstrb};

  // Head stage
  // Heads wait a cycle in a register on their way to the FIFO, so that WVALID
  // sets one valid bit and reaches none of the FIFO's storage enables. A read
  // and a completing write beat never share a cycle, so the head is chosen by
  // read_fire alone.
  logic         stage_valid;
  logic [119:0] stage_data;
  logic [119:0] stage_next;

  assign stage_load = !stage_valid || head_ready;
  assign stage_next = read_fire ? {1'b0, ar_cur_status, ar_cur_node, tag_next, ar_cur_line, {STRB_W{1'b0}}}
                      : {1'b1, aw_cur_status, aw_cur_node, tag_next, aw_cur_line, write_strobe};

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n || !running)
      stage_valid <= 1'b0;
    else if (stage_load)
      stage_valid <= read_fire || write_push;
  end

  always_ff @(posedge fab_gclk) begin
    if (stage_load)
      stage_data <= stage_next;
  end

  assign head_valid = stage_valid && running;
  assign head_data = stage_data;

  assign request_write = w_fire;
  assign request_address = {write_slot, aw_cur_half};

  // Order checks
  // The ID tables are looked at a cycle ahead and the result is registered, to
  // keep them off WREADY. Between loads the check is taken again every cycle.
  // A count only falls, or rises with a packet of the same target, so a check
  // one cycle old can only hold a burst back. A burst that is loaded while the
  // one before it sends a packet of the same ID is checked against that one.
  logic [TARGET_W-1:0] lookup_target;
  logic                read_order_now;
  logic                write_order_now;
  logic                read_order_new;
  logic                write_order_new;

  assign lookup_target = {lookup_status != ST_OKAY, lookup_node};
  assign read_order_now = (read_count[ar_cur_id] == '0) || (read_target[ar_cur_id] == ar_cur_target);
  assign write_order_now = (write_count[aw_cur_id] == '0) || (write_target[aw_cur_id] == aw_cur_target);
  assign read_order_new = (read_fire && (ar_cur_id == ar_next_id)) ? (ar_cur_target == lookup_target)
                          : ((read_count[ar_next_id] == '0) || (read_target[ar_next_id] == lookup_target));
  assign write_order_new = (write_push && (aw_cur_id == aw_next_id)) ? (aw_cur_target == lookup_target)
                           : ((write_count[aw_next_id] == '0) || (write_target[aw_next_id] == lookup_target));

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n) begin
      read_order_ok <= 1'b0;
      write_order_held <= 1'b0;
    end else begin
      read_order_ok <= ar_promote ? read_order_new : read_order_now;
      write_order_held <= aw_promote ? write_order_new : write_order_now;
    end
  end

  // Splitter state
  logic read_done;
  logic write_last_beat;

  assign read_done = read_fire && read_last;
  assign write_last_beat = aw_cur_valid && (aw_cur_left == 9'd1);

  // The lookup is given to a channel whose splitter is free or finishing, chosen
  // from registers alone so that the AXI inputs only decide whether the
  // looked-up burst is loaded.
  logic ar_could;
  logic aw_could;
  logic aw_load_idle;
  logic aw_load_after;

  assign ar_could = ar_next_valid && (!ar_cur_valid || read_done);
  assign aw_could = aw_next_valid && (!aw_cur_valid || (write_last_beat && write_able));
  assign lookup_write = aw_could && (!ar_could || lookup_turn_write);
  assign ar_promote = ar_could && !lookup_write;
  assign aw_load_idle = lookup_write && !aw_cur_valid;
  assign aw_load_after = lookup_write && write_last_beat && write_able;
  assign aw_promote = aw_load_idle || (fab_wvalid && aw_load_after);

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n) begin
      ar_cur_valid <= 1'b0;
      aw_cur_valid <= 1'b0;
      write_open <= 1'b0;
      write_turn <= 1'b0;
      lookup_turn_write <= 1'b0;
    end else begin
      if (ar_promote)
        ar_cur_valid <= 1'b1;
      else if (read_done)
        ar_cur_valid <= 1'b0;

      aw_cur_valid <= w_fire ? (aw_load_after || !write_last_beat) : (aw_load_idle || aw_cur_valid);

      if (w_fire)
        write_open <= !write_completes;

      if (read_fire)
        write_turn <= 1'b1;
      else if (write_push || (!w_fire && !write_open))
        write_turn <= 1'b0;

      if (ar_promote)
        lookup_turn_write <= 1'b1;
      else if (aw_promote)
        lookup_turn_write <= 1'b0;
    end
  end

  always_ff @(posedge fab_gclk) begin
    if (ar_promote) begin
      ar_cur_id <= ar_next_id;
      ar_cur_status <= lookup_status;
      ar_cur_node <= lookup_node;
      ar_cur_line <= ar_next_addr[AXI_ADDR_W-1:6];
      ar_cur_half <= ar_next_addr[5];
      ar_cur_left <= {1'b0, ar_next_len} + 9'd1;
    end else if (read_fire) begin
      ar_cur_line <= ar_cur_line + 1'b1;
      ar_cur_half <= 1'b0;
      ar_cur_left <= ar_cur_left - {7'd0, read_beats};
    end

    // WVALID comes last, as the select between the values for a taken beat and those for none
    aw_cur_id <= (w_fire ? aw_load_after : aw_load_idle) ? aw_next_id : aw_cur_id;
    aw_cur_status <= (w_fire ? aw_load_after : aw_load_idle) ? lookup_status : aw_cur_status;
    aw_cur_node <= (w_fire ? aw_load_after : aw_load_idle) ? lookup_node : aw_cur_node;
    aw_cur_line <= w_fire ? (aw_load_after ? aw_next_line : aw_line_step) : (aw_load_idle ? aw_next_line : aw_cur_line);
    aw_cur_half <= w_fire ? (aw_load_after ? aw_next_addr[5] : !aw_cur_half) : (aw_load_idle ? aw_next_addr[5] : aw_cur_half);
    aw_cur_left <= w_fire ? (aw_load_after ? aw_next_left : aw_left_step) : (aw_load_idle ? aw_next_left : aw_cur_left);

    if (w_fire && !write_completes)
      strobe_low <= fab_wstrb;
  end

  // Slot table
  // A slot is done once its response status is known. Slots are answered in
  // tag order, which keeps every ID in order even where a time-out answers a
  // packet after its successors. While the noc side is down, every busy slot
  // is done with SLVERR. The done bit is cleared as the slot is freed, so that
  // allocation, and with it WVALID, does not reach it.
  logic                  allocate;
  logic [AXI_ID_W-1:0]   slot_id [SLOTS];
  logic [SLOTS-1:0]      slot_read;
  logic [1:0]            slot_mask [SLOTS];
  logic [SLOTS-1:0]      slot_last;
  logic [SLOTS-1:0]      slot_done;
  logic [1:0]            slot_status [SLOTS];
  logic                  free_slot;
  logic [SLOT_W-1:0]     cur_slot;
  logic                  response_take;
  logic [SLOT_W-1:0]     response_slot;
  logic [1:0]            response_status;

  logic                  response_retire;

  assign allocate = read_fire || write_push;
  assign response_ready = running;
  assign response_take = running && response_valid;
  assign response_slot = response_data[7:3];
  assign response_retire = response_data[2];
  assign response_status = response_data[1:0];

  always_ff @(posedge fab_gclk) begin
    if (allocate) begin
      slot_id[slot_next] <= read_fire ? ar_cur_id : aw_cur_id;
      slot_read[slot_next] <= read_fire;
      slot_mask[slot_next] <= read_fire ? read_mask : 2'b00;
      slot_last[slot_next] <= read_fire ? read_last : (aw_cur_left == 9'd1);
    end
  end

  logic [SLOTS-1:0] slot_freed;
  logic [SLOTS-1:0] slot_lost;
  logic [SLOTS-1:0] slot_answered;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_freed[slot] = free_slot && (cur_slot == SLOT_W'(slot));
      slot_lost[slot] = !running && slot_busy[slot] && !slot_done[slot];
      slot_answered[slot] = response_take && (response_slot == SLOT_W'(slot)) && slot_busy[slot];
    end
  end

  always_ff @(posedge fab_gclk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!fab_rst_n) begin
        slot_done[slot] <= 1'b0;
        slot_status[slot] <= ST_OKAY;
      end else begin
        slot_done[slot] <= !slot_freed[slot] && (slot_done[slot] || slot_lost[slot] || slot_answered[slot]);
        slot_status[slot] <= slot_lost[slot] ? ST_SLVERR : (slot_answered[slot] ? response_status : slot_status[slot]);
      end
    end
  end

  // Answer pointer
  logic [TAG_W-1:0]  answer_seq;
  logic [SLOT_W-1:0] answer_slot;
  logic              answer_ready;
  logic              answer_take;
  logic              answer_skip;
  logic              cur_valid;
  logic              cur_done;

  // The sums are formed apart from their enables, which come late from
  // WVALID and RREADY, so that no enable becomes a carry into an adder
  logic [TAG_W-1:0] tag_step;
  logic [TAG_W-1:0] answer_step;

  assign tag_step = tag_next + 1'b1;
  assign answer_step = answer_seq + 1'b1;
  assign answer_slot = answer_seq[SLOT_W-1:0];
  assign answer_ready = (answer_seq != tag_next) && slot_done[answer_slot];
  assign answer_take = answer_ready && (!cur_valid || cur_done);

  // A skipped tag never had its slot, and the answer pointer steps over it
  assign answer_skip = (answer_seq != tag_next) && !slot_busy[answer_slot];

  always_ff @(posedge fab_gclk) begin
    if (records_clear) begin
      slot_busy <= '0;
      tag_next <= '0;
      tag_oldest <= '0;
      answer_seq <= '0;
    end else if (!fab_rst_n) begin
      slot_busy <= '0;
      tag_oldest <= tag_next;
      answer_seq <= tag_next;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (allocate && (slot_next == SLOT_W'(slot)))
          slot_busy[slot] <= 1'b1;
        else if (free_slot && (cur_slot == SLOT_W'(slot)))
          slot_busy[slot] <= 1'b0;
      end

      tag_next <= (allocate || tag_skip) ? tag_step : tag_next;

      if ((tag_oldest != tag_next) && !slot_busy[tag_oldest[SLOT_W-1:0]])
        tag_oldest <= tag_oldest + 1'b1;

      answer_seq <= (answer_take || answer_skip) ? answer_step : answer_seq;
    end
  end

  // Retired tags
  // Each slot keeps the low four round bits of its last retired tag and counts
  // five drain ticks, so it gives up every sixteenth of its rounds, the retired
  // tag's among them, for one to one and a quarter drain times. Four bits cost a slot no
  // more than one round in sixteen after a reset cuts every slot. A second
  // retirement on a slot while the first is still counted takes the whole slot
  // out of use, because only one tag is kept. Our own reset retires the slots
  // that are busy as it comes, as the link going down does.
  localparam int ROUND_W = 4;

  logic [2:0]         retire_left [SLOTS];
  logic [ROUND_W-1:0] retire_round [SLOTS];
  logic [SLOTS-1:0]   retire_wide;
  logic [SLOTS-1:0]   retire_set;
  logic [SLOTS-1:0]   slot_cut;
  logic [ROUND_W-1:0] slot_round [SLOTS];
  logic [ROUND_W-1:0] oldest_round;
  logic [ROUND_W-1:0] oldest_round_step;
  logic [SLOTS-1:0]   below_oldest;
  logic               was_running;

  // A busy slot below the oldest tag's slot holds a tag of the next round
  assign oldest_round = tag_oldest[SLOT_W +: ROUND_W];
  assign oldest_round_step = oldest_round + 1'b1;
  assign below_oldest = ~({SLOTS{1'b1}} << tag_oldest[SLOT_W-1:0]);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_round[slot] = below_oldest[slot] ? oldest_round_step : oldest_round;
      slot_cut[slot] = !fab_rst_n && running && slot_busy[slot] && !slot_done[slot];
      retire_set[slot] = (slot_lost[slot] && was_running) || (slot_answered[slot] && response_retire) || slot_cut[slot];
    end
  end

  // Only the slots that were busy as the link went down are retired, because a
  // packet split while it was down never left the port.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n)
      was_running <= 1'b0;
    else
      was_running <= running;
  end

  // A tick is a rise of the synchronized level, taken whatever the link does,
  // so records age while the port idles or is down.
  logic drain_tick_late;
  logic drain_tick_seen;
  logic drain_step;

  always_ff @(posedge fab_clk) begin
    drain_tick_late <= drain_tick;
    drain_tick_seen <= drain_tick_late;
  end

  assign drain_step = drain_tick_late && !drain_tick_seen;

  always_ff @(posedge fab_gclk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (records_clear) begin
        retire_left[slot] <= 3'd0;
        retire_wide[slot] <= 1'b0;
      end else if (retire_set[slot]) begin
        retire_left[slot] <= 3'd5;
        retire_wide[slot] <= (retire_left[slot] != 3'd0);
      end else if (drain_step && (retire_left[slot] != 3'd0)) begin
        retire_left[slot] <= retire_left[slot] - 1'b1;
      end
    end
  end

  always_ff @(posedge fab_gclk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (retire_set[slot])
        retire_round[slot] <= slot_round[slot];
    end
  end

  // Every tag held after both resets
  // The records are cleared, so every tag counts as retired at once: no slot is
  // taken for five drain ticks, as long as any record lasts. The count is set
  // again in each cycle of the resets, so a tick already on its way is not counted.
  logic [2:0] hold_left;

  always_ff @(posedge fab_gclk) begin
    if (records_clear)
      hold_left <= 3'd5;
    else if (drain_step && (hold_left != 3'd0))
      hold_left <= hold_left - 1'b1;
  end

  assign tags_held = (hold_left != 3'd0);

  // Blocked slots, for the tags that tag_next will give them
  // The flags are a cycle old. That is safe, because the tag that a slot ahead
  // of tag_next will get does not change as tag_next moves on, retirements only
  // touch busy slots, and an expired record only blocks a slot a cycle longer.
  logic [ROUND_W-1:0] next_round;
  logic [ROUND_W-1:0] next_round_step;
  logic [SLOTS-1:0]   slot_blocked;
  logic [SLOTS-1:0]   below_next;
  logic [SLOT_W-1:0]  slot_after;

  assign next_round = tag_next[SLOT_W +: ROUND_W];
  assign next_round_step = next_round + 1'b1;
  assign below_next = ~({SLOTS{1'b1}} << slot_next);

  always_ff @(posedge fab_gclk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (records_clear)
        slot_blocked[slot] <= 1'b0;
      else
        slot_blocked[slot] <= (retire_left[slot] != 3'd0)
                              && (retire_wide[slot] || (retire_round[slot]
                                  == (below_next[slot] ? next_round_step : next_round)));
    end
  end

  assign slot_after = slot_next + 1'b1;
  assign next_retired = slot_blocked[slot_next];
  assign after_retired = slot_blocked[slot_after];

  // Response source
  logic [1:0]          cur_status;
  logic                cur_read;
  logic [1:0]          cur_mask;
  logic [AXI_ID_W-1:0] cur_id;
  logic                cur_last;

  // R issue
  // The macro's read register serves as the R data register, because it holds while ren is low.
  logic                r_out_valid;
  logic                r_out_ok;
  logic                r_advance;
  logic                r_issue;
  logic                beat_half;
  logic                beat_final;

  assign r_advance = !r_out_valid || fab_rready;
  assign r_issue = cur_valid && cur_read && r_advance;
  assign beat_half = !cur_mask[0];
  assign beat_final = (cur_mask != 2'b11);
  assign response_read = r_issue && (cur_status == ST_OKAY);
  assign response_address = {cur_slot, beat_half};

  // B merge
  logic [1:0] b_merge [IDS];
  logic       b_out_valid;
  logic       b_advance;
  logic [1:0] b_status;
  logic       b_issue;

  assign b_advance = !b_out_valid || fab_bready;
  assign b_status = (b_merge[cur_id] > cur_status) ? b_merge[cur_id] : cur_status;
  assign b_issue = cur_valid && !cur_read && cur_last && b_advance;

  assign cur_done = (r_issue && beat_final) || (cur_valid && !cur_read && (!cur_last || b_advance));
  assign free_slot = cur_done;

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n)
      cur_valid <= 1'b0;
    else if (answer_take)
      cur_valid <= 1'b1;
    else if (cur_done)
      cur_valid <= 1'b0;
  end

  always_ff @(posedge fab_gclk) begin
    if (answer_take) begin
      cur_slot <= answer_slot;
      cur_status <= slot_status[answer_slot];
      cur_read <= slot_read[answer_slot];
      cur_mask <= slot_mask[answer_slot];
      cur_id <= slot_id[answer_slot];
      cur_last <= slot_last[answer_slot];
    end else if (r_issue) begin
      cur_mask[beat_half] <= 1'b0;
    end
  end

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n) begin
      r_out_valid <= 1'b0;
      b_out_valid <= 1'b0;
    end else begin
      if (r_issue)
        r_out_valid <= 1'b1;
      else if (fab_rready)
        r_out_valid <= 1'b0;

      if (b_issue)
        b_out_valid <= 1'b1;
      else if (fab_bready)
        b_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge fab_gclk) begin
    if (r_issue) begin
      fab_rid <= cur_id;
      fab_rresp <= cur_status;
      fab_rlast <= cur_last && beat_final;
      r_out_ok <= (cur_status == ST_OKAY);
    end
    if (b_issue) begin
      fab_bid <= cur_id;
      fab_bresp <= b_status;
    end
  end

  assign fab_rvalid = r_out_valid && fab_rst_n;
  assign fab_bvalid = b_out_valid && fab_rst_n;
  assign fab_rdata = r_out_ok ? response_rdata : '0;

  // Per-ID counts, targets and B status
  logic [IDS-1:0] read_up;
  logic [IDS-1:0] read_down;
  logic [IDS-1:0] write_up;
  logic [IDS-1:0] write_down;
  logic [IDS-1:0] write_answer;

  always_comb begin
    for (int id = 0; id < IDS; id++) begin
      read_up[id] = read_fire && (ar_cur_id == AXI_ID_W'(id));
      read_down[id] = free_slot && cur_read && (cur_id == AXI_ID_W'(id));
      write_up[id] = write_push && (aw_cur_id == AXI_ID_W'(id));
      write_down[id] = free_slot && !cur_read && (cur_id == AXI_ID_W'(id));
      write_answer[id] = cur_valid && !cur_read && (cur_id == AXI_ID_W'(id));
    end
  end

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n) begin
      for (int id = 0; id < IDS; id++) begin
        read_count[id] <= '0;
        write_count[id] <= '0;
        b_merge[id] <= ST_OKAY;
      end
    end else begin
      for (int id = 0; id < IDS; id++) begin
        if (read_up[id] && !read_down[id])
          read_count[id] <= read_count[id] + 1'b1;
        else if (read_down[id] && !read_up[id])
          read_count[id] <= read_count[id] - 1'b1;

        // WVALID picks between two counts worked out from registers
        write_count[id] <= write_up[id] ? (write_down[id] ? write_count[id] : write_count[id] + 1'b1)
                           : (write_down[id] ? write_count[id] - 1'b1 : write_count[id]);

        b_merge[id] <= !write_answer[id] ? b_merge[id] : (b_issue ? ST_OKAY : (cur_last ? b_merge[id] : b_status));
      end
    end
  end

  always_ff @(posedge fab_gclk) begin
    if (read_fire)
      read_target[ar_cur_id] <= ar_cur_target;
    if (write_push)
      write_target[aw_cur_id] <= aw_cur_target;
  end

  // Idle detection
  assign flushed = !ar_next_valid && !aw_next_valid && !ar_cur_valid && !aw_cur_valid && !stage_valid
                   && (tag_oldest == tag_next) && !cur_valid && !r_out_valid && !b_out_valid;

  assign clock_enable = !fab_rst_n || fab_arvalid || fab_awvalid || fab_wvalid || !flushed
                        || response_valid || map_loading || drain_step;

endmodule
