// Response engine of the memory partition. It serves the router ports by round
// robin, one packet at a time and one flit a cycle, and starts a packet only when
// the port's response VC has credit for all of it. Read data comes from the read
// buffer macros a cycle after the flit is issued and meets its head in the output
// registers.
module noc_mem_resp
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4
) (
  input  logic                        clk,
  input  logic                        free_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [SEG_W-1:0]            seg_id,
  input  logic [NUM_VCS-1:0]          vc_enable,
  input  logic [3:0]                  fence,
  input  logic [3:0]                  fence_next,

  // Transaction table
  input  logic [3:0][MC_TAG_W-1:0]    head_number,
  input  logic [3:0]                  head_write,
  input  logic [3:0]                  head_error,
  input  logic [3:0]                  next_ready,
  input  logic [3:0]                  next_write,
  input  logic [3:0]                  next_dest0,
  output logic [3:0]                  pop_ports,
  output logic                        release_valid,
  output logic [MC_TAG_W-1:0]         release_number,
  output logic [MC_TAG_W-1:0]         lookup_number,
  input  logic [52:0]                 lookup_header,

  // Read buffer
  output logic                        rbuf_re,
  output logic [5:0]                  rbuf_raddr,
  input  logic [MC_DATA_W-1:0]        rbuf_rdata,

  // Router ports
  output logic [3:0]                  tx_valid,
  output logic [3:0][FLIT_W-1:0]      tx_flit,
  input  logic [3:0][NUM_VCS-1:0]     tx_credit,
  input  logic [3:0]                  tx_up,

  output logic                        busy
);

  localparam int NUM_REQ_VCS = NUM_VCS / 2;
  localparam int NUM_RESP_VCS = NUM_VCS - NUM_REQ_VCS;
  localparam int DEPTH = 64 / NUM_VCS;
  localparam int CREDIT_W = $clog2(DEPTH + 1);

  // Response VC from destination and VC_ENABLE
  function automatic logic pick_vc(input logic dest0, input logic [NUM_VCS-1:0] enable);
    logic first;
    logic second;
    first = enable[NUM_REQ_VCS];
    second = (NUM_RESP_VCS > 1) ? enable[NUM_VCS - 1] : 1'b0;
    if (NUM_RESP_VCS == 1) begin
      pick_vc = 1'b0;
    end else if (first && second) begin
      pick_vc = dest0;
    end else begin
      pick_vc = second && !first;
    end
  endfunction

  // Issue stage
  logic        active;
  logic                cur_last;
  logic [1:0]          cur_port;
  logic [MC_TAG_W-1:0] cur_number;
  logic                cur_write;
  logic [2:0]          cur_count;
  logic                cur_vc;
  logic                cur_error;
  logic                cur_drop;

  assign cur_last = (cur_count == 3'd4) || cur_write;

  logic [3:0][NUM_RESP_VCS-1:0][CREDIT_W-1:0] credits;
  logic [3:0][NUM_RESP_VCS-1:0]               spend;
  logic [3:0][NUM_RESP_VCS-1:0]               next_room_read;
  logic [3:0][NUM_RESP_VCS-1:0]               next_room_ack;
  logic [3:0][NUM_RESP_VCS-1:0]               refund;
  logic [3:0][NUM_RESP_VCS-1:0]               credit_in;
  logic [3:0]                                  up_prev;

  // Port choice
  logic [3:0] can_start;
  logic [3:0] start_vc;
  logic [3:0] start_drop;
  logic       start;
  logic [1:0] start_port;
  logic [1:0] rr_ptr;

  // Whether each port can start, on which VC, and whether it is fenced, is decided
  // a cycle ahead from the next head of its list and the next credit count. Room
  // is judged with one credit spare, because the last flit of the packet in
  // progress may take one in that cycle. A refund and a reload are left out,
  // which can only delay a start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      can_start <= 4'd0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        logic vc;
        logic room;
        vc = pick_vc(next_dest0[port], vc_enable);
        room = 1'b0;
        for (int index = 0; index < NUM_RESP_VCS; index++) begin
          if (32'(vc) == index) begin
            room = next_write[port] ? next_room_ack[port][index] : next_room_read[port][index];
          end
        end
        can_start[port] <= next_ready[port] && (fence[port] || room);
        start_vc[port] <= vc;
        start_drop[port] <= fence[port];
      end
    end
  end

  logic [3:0] grant;

  // Round robin
  always_comb begin
    logic [3:0] upper;
    logic [3:0] masked;
    for (int port = 0; port < 4; port++) begin
      upper[port] = (2'(port) >= rr_ptr);
    end
    masked = can_start & upper;
    if (masked != 4'd0) begin
      grant = masked & (~masked + 1'b1);
    end else begin
      grant = can_start & (~can_start + 1'b1);
    end
    start = (!active || cur_last) && (can_start != 4'd0);
    start_port = 2'd0;
    for (int port = 0; port < 4; port++) begin
      if (grant[port]) begin
        start_port = 2'(port);
      end
    end
  end

  assign pop_ports = start ? grant : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      rr_ptr <= 2'd0;
    end else if (start) begin
      active <= 1'b1;
      rr_ptr <= start_port + 1'b1;
    end else if (cur_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur_port <= start_port;
      cur_number <= head_number[start_port];
      cur_write <= head_write[start_port];
      cur_count <= 3'd0;
      cur_vc <= start_vc[start_port];
      cur_error <= head_error[start_port];
      cur_drop <= start_drop[start_port];
    end else if (active) begin
      cur_count <= cur_count + 1'b1;
    end
  end

  assign release_valid = active && cur_last;
  assign release_number = cur_number;

  // Data flit k reads entry k / 2 of the tag and takes half k % 2
  logic [1:0] data_number;

  assign data_number = 2'(cur_count - 3'd1);
  assign rbuf_re = active && !cur_write && (cur_count != 3'd0);
  assign rbuf_raddr = {cur_number, data_number[1]};

  // Output stage
  logic                out_valid;
  logic [1:0]          out_port;
  logic                out_vc;
  logic                out_head;
  logic                out_tail;
  logic                out_half;
  logic                out_write;
  logic                out_error;
  logic                out_drop;
  logic [MC_TAG_W-1:0] out_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      out_port <= cur_port;
      out_vc <= cur_vc;
      out_head <= (cur_count == 3'd0);
      out_tail <= cur_last;
      out_half <= data_number[0];
      out_write <= cur_write;
      out_error <= cur_error;
      out_drop <= cur_drop;
      out_number <= cur_number;
    end
  end

  assign lookup_number = out_number;

  // Flit assembly
  logic [VC_ID_W-1:0]   flit_vc;
  logic [PAYLOAD_W-1:0] head_payload;
  logic [PAYLOAD_W-1:0] data_payload;
  logic [FLIT_W-1:0]    flit;

  assign flit_vc = VC_ID_W'(NUM_REQ_VCS) + VC_ID_W'(out_vc);

  always_comb begin
    head_payload = '0;
    head_payload[H_DEST_HI:H_DEST_LO] = lookup_header[52:47];
    head_payload[H_SRC_HI:H_SRC_LO] = {seg_id, LOCAL_MEM};
    head_payload[H_OP_HI:H_OP_LO] = out_write ? OP_WRITE_ACK : OP_READ_RESP;
    head_payload[H_STATUS_HI:H_STATUS_LO] = out_error ? ST_SLVERR : ST_OKAY;
    head_payload[H_TAG_HI:H_TAG_LO] = lookup_header[46:34];
    head_payload[H_ADDR_HI:H_ADDR_LO] = lookup_header[33:0];
  end

  assign data_payload = out_error ? '0 : (out_half ? rbuf_rdata[255:128] : rbuf_rdata[127:0]);

  // Cut packets
  // A flit that meets a fence or a receiver going down cuts its packet, and the
  // rest of the packet is dropped up to its tail even if the port reopens. When
  // the receiver is still up and has the head, the first dropped flit goes out as
  // a poisoned tail on the credit reserved for it, to close the packet there.
  logic cut;
  logic blocked;
  logic send_flit;
  logic send_poison;

  assign blocked = fence_next[out_port];
  assign send_flit = out_valid && !out_drop && !cut && !blocked;
  assign send_poison = out_valid && !out_drop && !cut && blocked && !out_head && tx_up[out_port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut <= 1'b0;
    end else if (out_valid) begin
      cut <= !out_tail && !out_drop && (cut || blocked);
    end
  end

  always_comb begin
    flit = '0;
    flit[F_VC_HI:F_VC_LO] = flit_vc;
    if (send_poison) begin
      flit[F_TAIL] = 1'b1;
      flit[F_POISON] = 1'b1;
    end else begin
      flit[F_HEAD] = out_head;
      flit[F_TAIL] = out_tail;
      flit[PAYLOAD_W-1:0] = out_head ? head_payload : data_payload;
    end
  end

  // A dropped flit gives its credit back a cycle later
  logic       refund_valid;
  logic [1:0] refund_port;
  logic       refund_vc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 4'd0;
      refund_valid <= 1'b0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        tx_valid[port] <= (send_flit || send_poison) && (out_port == 2'(port));
      end
      refund_valid <= out_valid && !out_drop && !send_flit && !send_poison;
    end
  end

  always_ff @(posedge clk) begin
    refund_port <= out_port;
    refund_vc <= out_vc;
  end

  for (genvar port = 0; port < 4; port++) begin : g_tx
    logic tx_clk;

    noc_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_valid && (out_port == 2'(port))),
      .test_enable (scan_en),
      .gated_clk   (tx_clk)
    );

    logic [FLIT_W-1:0] held_flit;

    always_ff @(posedge tx_clk) begin
      held_flit <= flit;
    end

    assign tx_flit[port] = held_flit;
  end

  // Credit counters, on the free-running clock
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int vc = 0; vc < NUM_RESP_VCS; vc++) begin
        spend[port][vc] = active && !cur_drop && (cur_port == 2'(port)) && (32'(cur_vc) == vc);
        refund[port][vc] = refund_valid && (refund_port == 2'(port)) && (32'(refund_vc) == vc);
        credit_in[port][vc] = tx_credit[port][NUM_REQ_VCS + vc] && tx_up[port];
      end
    end
  end

  logic [3:0][NUM_RESP_VCS-1:0][CREDIT_W-1:0] next_credits;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int vc = 0; vc < NUM_RESP_VCS; vc++) begin
        if (tx_up[port] && !up_prev[port]) begin
          next_credits[port][vc] = CREDIT_W'(DEPTH);
        end else begin
          next_credits[port][vc] = credits[port][vc]
                                 + CREDIT_W'(credit_in[port][vc])
                                 + CREDIT_W'(refund[port][vc])
                                 - CREDIT_W'(spend[port][vc]);
        end
        // Next count against 6 and 2, with the one-bit changes applied to the
        // thresholds so that the sum is left out of the path
        if (credit_in[port][vc] && !spend[port][vc]) begin
          next_room_read[port][vc] = (credits[port][vc] >= CREDIT_W'(5));
          next_room_ack[port][vc] = (credits[port][vc] >= CREDIT_W'(1));
        end else if (!credit_in[port][vc] && spend[port][vc]) begin
          next_room_read[port][vc] = (credits[port][vc] >= CREDIT_W'(7));
          next_room_ack[port][vc] = (credits[port][vc] >= CREDIT_W'(3));
        end else begin
          next_room_read[port][vc] = (credits[port][vc] >= CREDIT_W'(6));
          next_room_ack[port][vc] = (credits[port][vc] >= CREDIT_W'(2));
        end
      end
    end
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      up_prev <= 4'd0;
      credits <= '0;
    end else begin
      up_prev <= tx_up;
      credits <= next_credits;
    end
  end

  assign busy = active || out_valid || refund_valid || (tx_valid != 4'd0);

endmodule
