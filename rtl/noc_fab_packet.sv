// Noc side of the adapter. It sends the fab side's heads as request packets and
// stores each response flit at once in the response macros, at the slot named by
// its tag, so its credit goes straight back. A slot is pending from its head to
// its response, and the oldest pending slot is timed against FAB_TIMEOUT. A tag
// cut by a time-out or by a fab side reset is retired for the drain time.
module noc_fab_packet
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4
)
(
  input  logic                   noc_clk,
  input  logic                   noc_rst_n,
  input  logic                   scan_en,
  output logic                   noc_gclk,
  input  logic [NODE_W-1:0]      node_id,

  // Router fabric input and output
  output logic                   req_valid,
  output logic [FLIT_W-1:0]      req_flit,
  input  logic                   req_ready,
  input  logic                   resp_valid,
  input  logic [FLIT_W-1:0]      resp_flit,
  output logic [NUM_VCS-1:0]     resp_credit,

  // Configuration
  input  logic [NUM_VCS-1:0]     vc_enable,
  input  logic [15:0]            fab_timeout,
  input  logic [8*28-1:0]        map_base,
  input  logic [8*28-1:0]        map_mask,
  input  logic [8*NODE_W-1:0]    map_target,
  input  logic [7:0]             map_enable,
  input  logic                   map_written,
  output logic                   busy,

  // Link state, synchronized from the fab side
  input  logic                   fab_ready,
  output logic                   noc_ready,
  output logic                   drain_tick,

  // Address map and tag handshake
  input  logic                   map_request,
  output logic                   map_acknowledge,
  output logic                   map_dirty,
  output logic [8*63-1:0]        map_snapshot,

  // Packet heads from the fab side
  input  logic                   head_valid,
  input  logic [119:0]           head_data,
  output logic                   head_ready,

  // Completed slots to the fab side
  output logic                   response_valid,
  output logic [7:0]             response_data,

  // Macro ports
  output logic                   request_read,
  output logic [5:0]             request_address,
  input  logic [AXI_DATA_W-1:0]  request_rdata,
  output logic                   response_write_low,
  output logic                   response_write_high,
  output logic [5:0]             response_address,
  output logic [PAYLOAD_W-1:0]   response_wdata
);

  localparam int SLOTS = 32;
  localparam int SLOT_W = 5;
  localparam int STAMP_W = 17;
  localparam int REQUEST_VCS = NUM_VCS / 2;
  localparam int VC_INDEX_W = (NUM_VCS > 2) ? 2 : 1;

  logic running;
  logic cleaned;
  logic clock_enable;

  noc_clock_gate u_clock_gate (
    .clk         (noc_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (noc_gclk)
  );

  // Link state
  typedef enum logic {
    LINK_DOWN = 1'b0,
    LINK_UP   = 1'b1
  } link_state_t;

  link_state_t link_state;
  logic        fab_was_down;
  logic        link_rise;
  logic        link_fall;
  logic        retire_live;

  assign link_rise = noc_rst_n && (link_state == LINK_DOWN) && fab_was_down && fab_ready && cleaned && !retire_live;
  assign link_fall = (link_state == LINK_UP) && !fab_ready;

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n)
      link_state <= LINK_DOWN;
    else if (link_rise)
      link_state <= LINK_UP;
    else if (!fab_ready)
      link_state <= LINK_DOWN;
  end

  // The record that the fab side went down is kept through our own reset.
  // After a short noc_rst_n the fab side may have gone down, reset its FIFO
  // ends and come back to ready while we were still in reset, and a record
  // cleared by the reset would then leave both sides waiting for each other.
  always_ff @(posedge noc_clk) begin
    fab_was_down <= !fab_ready || (fab_was_down && !link_rise);
  end

  assign noc_ready = (link_state == LINK_UP);
  assign running = noc_ready && fab_ready;

  // Address map snapshot
  // The snapshot holds still from one request to the next, so the fab side can
  // copy it once it sees the acknowledge.
  logic map_take;
  logic map_clk;

  assign map_take = noc_rst_n && (map_request != map_acknowledge);

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      map_acknowledge <= 1'b0;
      map_dirty <= 1'b0;
    end else begin
      if (map_take)
        map_acknowledge <= map_request;
      map_dirty <= map_written || (map_dirty && !map_take);
    end
  end

  noc_clock_gate u_map_gate (
    .clk         (noc_clk),
    .enable      (map_take),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int region = 0; region < 8; region++) begin
      map_snapshot[63*region +: 28] <= map_base[28*region +: 28] & map_mask[28*region +: 28];
      map_snapshot[63*region+28 +: 28] <= map_mask[28*region +: 28];
      map_snapshot[63*region+56 +: NODE_W] <= map_target[NODE_W*region +: NODE_W];
      map_snapshot[63*region+62] <= map_enable[region];
    end
  end

  // Head fields
  logic                   head_write;
  logic [1:0]             head_status;
  logic [NODE_W-1:0]      head_dest;
  logic [TAG_W-1:0]       head_tag;
  logic [SLOT_W-1:0]      head_slot;
  logic                   head_local;
  logic [VC_ID_W-1:0]     head_vc;

  assign head_write = head_data[119];
  assign head_status = head_data[118:117];
  assign head_dest = head_data[116:111];
  assign head_tag = head_data[H_TAG_HI:H_TAG_LO];
  assign head_slot = head_tag[SLOT_W-1:0];
  assign head_local = (head_status != ST_OKAY);

  // Request VC from class and destination
  always_comb begin
    head_vc = '0;
    if (REQUEST_VCS > 1) begin
      if (vc_enable[0] && vc_enable[1])
        head_vc = {1'b0, head_dest[0]};
      else if (vc_enable[1])
        head_vc = 2'd1;
    end
  end

  // Sender
  logic               out_valid;
  logic [FLIT_W-1:0]  out_flit;
  logic               load;
  logic               send_active;
  logic [1:0]         send_index;
  logic [SLOT_W-1:0]  send_slot;
  logic [VC_ID_W-1:0] send_vc;
  logic               pop_network;
  logic               pop_local;
  logic               push_busy;
  logic               tail_in;
  logic               rx_valid;
  logic               rx_tail;
  logic [FLIT_W-1:0]  head_flit;
  logic [FLIT_W-1:0]  data_flit;

  assign load = !out_valid || req_ready;
  assign pop_network = running && head_valid && !head_local && !send_active && load;
  assign pop_local = running && head_valid && head_local && !send_active && !push_busy;
  assign head_ready = pop_network || pop_local;

  assign head_flit = {head_vc, 1'b1, !head_write, 1'b0, 11'd0,
                      head_dest, node_id, {2'b00, head_write}, ST_OKAY, head_data[H_TAG_HI:0]};
  assign data_flit = {send_vc, 1'b0, send_index == 2'd3, 1'b0, 11'd0,
                      send_index[0] ? request_rdata[255:128] : request_rdata[127:0]};

  // Entry 0 is read with the head and entry 1 with the second data flit. The
  // macro holds its read data in between, whatever the router's ready does.
  assign request_read = (pop_network && head_write) || (send_active && load && (send_index == 2'd1));
  assign request_address = pop_network ? {head_slot, 1'b0} : {send_slot, 1'b1};

  always_ff @(posedge noc_gclk) begin
    if (!noc_rst_n) begin
      out_valid <= 1'b0;
      send_active <= 1'b0;
    end else if (load) begin
      out_valid <= pop_network || send_active;
      send_active <= pop_network ? head_write : (send_active && (send_index != 2'd3));
    end
  end

  logic send_next;

  assign send_next = send_active && load;

  always_ff @(posedge noc_gclk) begin
    out_flit <= pop_network ? head_flit : (send_next ? data_flit : out_flit);
    send_index <= pop_network ? 2'd0 : (send_next ? send_index + 1'b1 : send_index);
    if (pop_network) begin
      send_slot <= head_slot;
      send_vc <= head_vc;
    end
  end

  assign req_valid = out_valid && noc_rst_n;
  assign req_flit = out_flit;

  // Time base in units of 256 cycles
  // The prescaler runs on the free clock, because the drain count below must
  // go on while the port idles. now only has to move while a slot is pending,
  // and a pending slot keeps the gated clock running.
  logic [7:0]         prescale;
  logic [STAMP_W-1:0] now;

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n)
      prescale <= '0;
    else
      prescale <= prescale + 1'b1;
  end

  always_ff @(posedge noc_gclk) begin
    if (!noc_rst_n)
      now <= '0;
    else if (prescale == 8'hff)
      now <= now + 1'b1;
  end

  // Pending slots
  // Tags are issued in order, so the pending window runs from oldest_seq up to
  // sent_seq and a tag outside it is a late or foreign response.
  logic [SLOTS-1:0]   pending;
  logic [STAMP_W-1:0] stamp [SLOTS];
  logic [TAG_W-1:0]   oldest_seq;
  logic [TAG_W-1:0]   sent_seq;
  logic [SLOT_W-1:0]  oldest_slot;
  logic               pop;
  logic               complete;
  logic [SLOT_W-1:0]  complete_slot;
  logic [1:0]         complete_status;
  logic               timeout;
  logic               timeout_hold;
  logic [SLOT_W-1:0]  timeout_slot;
  logic               complete_hold;
  logic [SLOT_W-1:0]  complete_hold_slot;
  logic [1:0]         complete_hold_status;

  assign pop = pop_network || pop_local;
  assign oldest_slot = oldest_seq[SLOT_W-1:0];

  // The fab side skips retired tags, so tags are not always consecutive. Every
  // head's tag is loaded as it stands and sent_catch adds the one in the next
  // cycle, to keep the FIFO output out of an adder. A skipped tag inside the
  // window has no pending slot, and oldest_seq passes over it.
  logic             sent_catch;
  logic             window_empty;
  logic [TAG_W-1:0] sent_plus_one;
  logic             drain_clear;

  assign window_empty = (oldest_seq == sent_seq) && !sent_catch;
  assign sent_plus_one = sent_seq + 1'b1;

  always_ff @(posedge noc_gclk) begin
    if (!noc_rst_n) begin
      pending <= '0;
      sent_seq <= '0;
      sent_catch <= 1'b0;
      oldest_seq <= '0;
    end else if (drain_clear) begin
      pending <= '0;
      oldest_seq <= sent_seq;
    end else begin
      if (pop_network)
        pending[head_slot] <= 1'b1;
      if (complete_hold)
        pending[complete_hold_slot] <= 1'b0;
      if (timeout)
        pending[oldest_slot] <= 1'b0;

      if (pop) begin
        sent_seq <= head_tag;
        sent_catch <= 1'b1;
        if (window_empty)
          oldest_seq <= head_tag;
      end else begin
        sent_seq <= sent_catch ? sent_plus_one : sent_seq;
        sent_catch <= 1'b0;
        if ((oldest_seq != sent_seq) && !pending[oldest_slot])
          oldest_seq <= oldest_seq + 1'b1;
      end
    end
  end

  always_ff @(posedge noc_gclk) begin
    if (pop_network)
      stamp[head_slot] <= now;
  end

  // Time-out of the oldest pending slot, in five steps for timing
  // The age is subtracted in two halves, low bits first, because a single
  // 17-bit subtraction from the stamp table does not fit one cycle.
  localparam int LOW_W = 9;

  logic               check_valid;
  logic [TAG_W-1:0]   check_seq;
  logic [STAMP_W-1:0] check_stamp;
  logic               low_valid;
  logic [TAG_W-1:0]   low_seq;
  logic [LOW_W:0]     elapsed_low;
  logic [STAMP_W-1:LOW_W] now_high;
  logic [STAMP_W-1:LOW_W] stamp_high;
  logic               elapsed_valid;
  logic [TAG_W-1:0]   elapsed_seq;
  logic [STAMP_W-1:0] elapsed;
  logic               over;
  logic [TAG_W-1:0]   over_seq;

  always_ff @(posedge noc_gclk) begin
    if (!noc_rst_n) begin
      check_valid <= 1'b0;
      low_valid <= 1'b0;
      elapsed_valid <= 1'b0;
      over <= 1'b0;
    end else begin
      check_valid <= (oldest_seq != sent_seq);
      low_valid <= check_valid;
      elapsed_valid <= low_valid;
      over <= elapsed_valid && (fab_timeout != 16'd0) && (elapsed > {1'b0, fab_timeout});
    end
  end

  always_ff @(posedge noc_gclk) begin
    check_seq <= oldest_seq;
    check_stamp <= stamp[oldest_slot];
    low_seq <= check_seq;
    elapsed_low <= {1'b0, now[LOW_W-1:0]} - {1'b0, check_stamp[LOW_W-1:0]};
    now_high <= now[STAMP_W-1:LOW_W];
    stamp_high <= check_stamp[STAMP_W-1:LOW_W];
    elapsed_seq <= low_seq;
    elapsed <= {now_high - stamp_high - (STAMP_W-LOW_W)'(elapsed_low[LOW_W]), elapsed_low[LOW_W-1:0]};
    over_seq <= elapsed_seq;
  end

  // A completion can only come with a tail flit, so the time-out gives way to
  // every tail, to avoid timing out a slot in the cycle that it completes.
  assign tail_in = rx_valid && rx_tail;
  // While the fab side is down its packets are already retired, so nothing times out.
  assign timeout = over && (over_seq == oldest_seq) && pending[oldest_slot] && !tail_in && !complete_hold && running;
  assign push_busy = tail_in || over;

  // Drain time of retired tags
  // A drain step is FAB_TIMEOUT units of 256 cycles, or one unit while the
  // time-out is off, and the drain time is 16 steps. The count starts at 17 on
  // each time-out and when the fab side goes down, so it never ends early. Once
  // it ends with the fab side down, the slots still pending are given up. The
  // count and the ticks run on the free clock, so that they never wait for work.
  logic [15:0] step_units;
  logic [15:0] step_count;
  logic        step;
  logic [4:0]  drain_steps;
  logic        drain_over;
  logic [1:0]  tick_steps;

  assign step_units = (fab_timeout == 16'd0) ? 16'd1 : fab_timeout;
  assign drain_over = (drain_steps == 5'd0);
  assign drain_clear = (link_state == LINK_DOWN) && drain_over && (oldest_seq != sent_seq);

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      step_count <= 16'd1;
      step <= 1'b0;
    end else if (prescale == 8'hff) begin
      step_count <= (step_count >= step_units) ? 16'd1 : step_count + 1'b1;
      step <= (step_count >= step_units);
    end else begin
      step <= 1'b0;
    end
  end

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      drain_steps <= 5'd0;
      retire_live <= 1'b0;
    end else begin
      if (timeout || link_fall)
        drain_steps <= 5'd17;
      else if (step && !drain_over)
        drain_steps <= drain_steps - 1'b1;

      if (timeout)
        retire_live <= 1'b1;
      else if (drain_over)
        retire_live <= 1'b0;
    end
  end

  // The fab side ages its own records of retired tags on each rise of this
  // level, every four steps (a quarter of the drain time), and the level falls a
  // step after each rise. A reset can only pull it low, so it never makes a tick,
  // and the first rise after a reset comes a whole four steps later.
  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      tick_steps <= 2'd0;
      drain_tick <= 1'b0;
    end else if (step) begin
      tick_steps <= tick_steps + 1'b1;
      drain_tick <= (tick_steps == 2'd3);
    end
  end

  // Receiver stage
  logic [TAG_W-1:0]     flit_tag;
  logic [2:0]           flit_op;
  logic                 flit_accept;

  assign flit_tag = resp_flit[H_TAG_HI:H_TAG_LO];
  assign flit_op = resp_flit[H_OP_HI:H_OP_LO];

  // The window is taken from last cycle's pointers. A tag that has just left it
  // has no pending slot, and one that has just entered it can't have an answer
  // yet. It is kept as the high tag bits and a range of slots, so that a tag is
  // checked with short compares rather than a subtraction.
  logic [SLOT_W:0]         window;
  logic [TAG_W-1:SLOT_W]   window_high;
  logic [TAG_W-1:SLOT_W]   window_high_next;
  logic [SLOT_W-1:0]       window_low;
  logic [SLOT_W:0]         window_end;
  logic                    flit_same;
  logic                    flit_wrapped;

  assign window = sent_seq[SLOT_W:0] - oldest_seq[SLOT_W:0];

  always_ff @(posedge noc_gclk) begin
    window_high <= oldest_seq[TAG_W-1:SLOT_W];
    window_high_next <= oldest_seq[TAG_W-1:SLOT_W] + 1'b1;
    window_low <= oldest_seq[SLOT_W-1:0];
    window_end <= {1'b0, oldest_seq[SLOT_W-1:0]} + window;
  end

  assign flit_same = (flit_tag[TAG_W-1:SLOT_W] == window_high)
                     && (flit_tag[SLOT_W-1:0] >= window_low)
                     && ({1'b0, flit_tag[SLOT_W-1:0]} < window_end);
  assign flit_wrapped = (flit_tag[TAG_W-1:SLOT_W] == window_high_next)
                        && ({1'b1, flit_tag[SLOT_W-1:0]} < window_end);
  assign flit_accept = (resp_flit[H_DEST_HI:H_DEST_LO] == node_id)
                       && ((flit_op == OP_READ_RESP) || (flit_op == OP_WRITE_ACK))
                       && (flit_same || flit_wrapped);

  logic [VC_ID_W-1:0]   rx_vc;
  logic                 rx_head;
  logic                 rx_poison;
  logic                 rx_accept;
  logic                 rx_read;
  logic [1:0]           rx_status;
  logic [SLOT_W-1:0]    rx_slot;
  logic [PAYLOAD_W-1:0] rx_payload;

  always_ff @(posedge noc_gclk) begin
    if (!noc_rst_n)
      rx_valid <= 1'b0;
    else
      rx_valid <= resp_valid && (32'(resp_flit[F_VC_HI:F_VC_LO]) < NUM_VCS);
  end

  always_ff @(posedge noc_gclk) begin
    if (resp_valid) begin
      rx_vc <= resp_flit[F_VC_HI:F_VC_LO];
      rx_head <= resp_flit[F_HEAD];
      rx_tail <= resp_flit[F_TAIL];
      rx_poison <= resp_flit[F_POISON];
      rx_accept <= flit_accept;
      rx_read <= (flit_op == OP_READ_RESP);
      rx_status <= resp_flit[H_STATUS_HI:H_STATUS_LO];
      rx_slot <= flit_tag[SLOT_W-1:0];
      rx_payload <= resp_flit[PAYLOAD_W-1:0];
    end
  end

  // Every flit is stored or dropped in the cycle after it arrives
  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_credit
    assign resp_credit[vc] = rx_valid && (rx_vc == vc) && noc_rst_n;
  end

  // Open response packets, one for each VC
  logic [NUM_VCS-1:0] vc_open;
  logic [SLOT_W-1:0]  vc_slot [NUM_VCS];
  logic [1:0]         vc_index [NUM_VCS];
  logic [1:0]         vc_status [NUM_VCS];
  logic [VC_INDEX_W-1:0] rx_index;
  logic               head_ok;
  logic               data_open;
  logic [SLOT_W-1:0]  open_slot;
  logic [1:0]         open_index;
  logic               open_pending;
  logic               data_store;

  assign rx_index = rx_vc[VC_INDEX_W-1:0];
  assign head_ok = rx_valid && rx_head && rx_accept && pending[rx_slot];
  assign data_open = rx_valid && !rx_head && vc_open[rx_index];
  assign open_slot = vc_slot[rx_index];
  assign open_index = vc_index[rx_index];
  assign open_pending = pending[open_slot];
  assign data_store = data_open && open_pending && !(rx_tail && rx_poison);

  assign response_write_low = data_store && !open_index[0];
  assign response_write_high = data_store && open_index[0];
  assign response_address = {open_slot, open_index[1]};
  assign response_wdata = rx_payload;

  // The slot and status are picked by the flit kind alone, ahead of the pending check
  always_comb begin
    if (rx_head) begin
      complete = head_ok && (!rx_read || rx_tail);
      complete_slot = rx_slot;
      complete_status = rx_read ? ST_SLVERR : rx_status;
    end else begin
      complete = data_open && rx_tail && open_pending;
      complete_slot = open_slot;
      complete_status = (rx_poison || (open_index != 2'd3)) ? ST_SLVERR : vc_status[rx_index];
    end
  end

  logic [NUM_VCS-1:0] vc_head;
  logic [NUM_VCS-1:0] vc_data;

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      vc_head[vc] = rx_valid && rx_head && (rx_index == VC_INDEX_W'(vc));
      vc_data[vc] = data_open && (rx_index == VC_INDEX_W'(vc));
    end
  end

  // Every field is reset, because open_slot and open_index reach the macro pins
  always_ff @(posedge noc_gclk) begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      if (!noc_rst_n) begin
        vc_open[vc] <= 1'b0;
        vc_slot[vc] <= '0;
        vc_index[vc] <= 2'd0;
        vc_status[vc] <= ST_OKAY;
      end else begin
        vc_open[vc] <= vc_head[vc] ? (head_ok && rx_read && !rx_tail) : (vc_open[vc] && !(vc_data[vc] && rx_tail));
        vc_slot[vc] <= vc_head[vc] ? rx_slot : vc_slot[vc];
        vc_index[vc] <= vc_head[vc] ? 2'd0 : (vc_data[vc] ? open_index + 1'b1 : vc_index[vc]);
        vc_status[vc] <= vc_head[vc] ? rx_status : vc_status[vc];
      end
    end
  end

  // Completions to the fab side
  // Completions, time-outs and answers to local errors are all registered
  // before they enter the FIFO, and at most one is registered a cycle. A
  // completion is never held back, because its flit has already gone, so a
  // time-out gives way to every tail and a local answer to every tail and to
  // a time-out that may come.
  logic              local_hold;
  logic [SLOT_W-1:0] local_slot;
  logic [1:0]        local_status;

  always_ff @(posedge noc_gclk) begin
    if (!noc_rst_n) begin
      complete_hold <= 1'b0;
      timeout_hold <= 1'b0;
      local_hold <= 1'b0;
    end else begin
      complete_hold <= complete;
      timeout_hold <= timeout;
      local_hold <= pop_local;
    end
  end

  always_ff @(posedge noc_gclk) begin
    complete_hold_slot <= complete_slot;
    complete_hold_status <= complete_status;
    timeout_slot <= oldest_slot;
    local_slot <= head_slot;
    local_status <= head_status;
  end

  assign response_valid = running && (complete_hold || timeout_hold || local_hold);
  always_comb begin
    if (complete_hold)
      response_data = {complete_hold_slot, 1'b0, complete_hold_status};
    else if (timeout_hold)
      response_data = {timeout_slot, 1'b1, ST_SLVERR};
    else
      response_data = {local_slot, 1'b0, local_status};
  end

  // Idle detection
  assign cleaned = (oldest_seq == sent_seq) && !sent_catch && !send_active && !out_valid && !complete_hold
                   && !timeout_hold && !local_hold;
  assign busy = resp_valid || rx_valid || head_valid || send_active || out_valid
                || complete_hold || timeout_hold || local_hold || sent_catch || (oldest_seq != sent_seq)
                || check_valid || low_valid || elapsed_valid || over;
  assign clock_enable = busy || !noc_rst_n;

endmodule
