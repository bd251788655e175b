// Round-robin merge of the four router ports onto the controller command stream.
// Each cycle one buffered flit is taken from one request VC of one port. A read is
// accepted at its head and a write at its last flit, so command order and each
// port's response order follow acceptance. One write is collected at a time, and
// reads from other VCs and ports can pass it while its data flits arrive.
module noc_mem_merge
  import noc_pkg::*;
#(
  parameter int NUM_VCS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          mc_up,

  // Router port buffers
  input  logic [4*(NUM_VCS/2)-1:0]      front_valid,
  input  logic [4*(NUM_VCS/2)-1:0][130:0] front_flit,
  output logic [4*(NUM_VCS/2)-1:0]      pop,
  input  logic [3:0]                    close_port,

  // Free transaction number, used as read tag or write slot
  input  logic                          free_valid,
  input  logic [MC_TAG_W-1:0]           free_number,

  // Command crossing
  input  logic                          cmd_ready,
  output logic                          cmd_valid,
  output logic [103:0]                  cmd_data,

  // Write buffer
  output logic [1:0]                    wbuf_we,
  output logic [5:0]                    wbuf_waddr,
  output logic [127:0]                  wbuf_wdata,

  // Transaction table
  output logic                          alloc_valid,
  output logic                          alloc_write,
  output logic [52:0]                   alloc_header,
  output logic                          accept_valid,
  output logic [1:0]                    accept_port,
  output logic [MC_TAG_W-1:0]           accept_number,
  output logic                          accept_error,

  output logic                          busy
);

  localparam int NUM_REQ_VCS = NUM_VCS / 2;
  localparam int NUM_CAND = 4 * NUM_REQ_VCS;
  localparam int CAND_W = $clog2(NUM_CAND);

  // Write being collected
  logic                  lock_valid;
  logic [NUM_CAND-1:0]   lock_cand;
  logic [MC_TAG_W-1:0]   lock_slot;
  logic [1:0]            lock_count;
  logic                  lock_bad;
  logic [STRB_W-1:0]     lock_strb;
  logic [LINE_ADDR_W-1:0] lock_addr;

  // Candidate actions
  logic [NUM_CAND-1:0] act_data;
  logic [NUM_CAND-1:0] act_finish;
  logic [NUM_CAND-1:0] act_good;
  logic [NUM_CAND-1:0] act_close;
  logic [NUM_CAND-1:0] act_read;
  logic [NUM_CAND-1:0] act_write;
  logic [NUM_CAND-1:0] act_drop;
  logic [NUM_CAND-1:0] eligible;

  always_comb begin
    for (int cand = 0; cand < NUM_CAND; cand++) begin
      logic locked;
      logic head;
      logic tail;
      logic poison;
      logic [2:0] opcode;

      locked = lock_valid && lock_cand[cand];
      head = front_valid[cand] && front_flit[cand][130];
      tail = front_flit[cand][129];
      poison = front_flit[cand][128];
      opcode = front_flit[cand][H_OP_HI:H_OP_LO];

      act_data[cand] = locked && front_valid[cand] && !head;
      act_finish[cand] = act_data[cand] && (tail || lock_count == 2'd3);
      act_good[cand] = tail && !poison && !lock_bad && mc_up && (lock_count == 2'd3);
      act_close[cand] = locked && (head || (!front_valid[cand] && close_port[cand / NUM_REQ_VCS]));
      act_read[cand] = !locked && head && (opcode == OP_READ_REQ);
      act_write[cand] = !locked && head && (opcode == OP_WRITE_REQ);
      act_drop[cand] = !locked && front_valid[cand] && !act_read[cand] && !act_write[cand];

      eligible[cand] = (act_data[cand] && !(act_finish[cand] && act_good[cand] && !cmd_ready))
                    || act_close[cand]
                    || (act_read[cand] && free_valid && mc_up && (poison || cmd_ready))
                    || (act_write[cand] && !lock_valid && free_valid && mc_up)
                    || act_drop[cand];
    end
  end

  // Round robin
  logic [CAND_W-1:0]   rr_ptr;
  logic [NUM_CAND-1:0] upper;
  logic [NUM_CAND-1:0] masked;
  logic [NUM_CAND-1:0] grant;
  logic                granted;
  logic [CAND_W-1:0]   grant_index;

  always_comb begin
    for (int cand = 0; cand < NUM_CAND; cand++) begin
      upper[cand] = (CAND_W'(cand) >= rr_ptr);
    end
    masked = eligible & upper;
    if (masked != '0) begin
      grant = masked & (~masked + 1'b1);
    end else begin
      grant = eligible & (~eligible + 1'b1);
    end
    granted = (eligible != '0);
    grant_index = '0;
    for (int cand = 0; cand < NUM_CAND; cand++) begin
      if (grant[cand]) begin
        grant_index = CAND_W'(cand);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_ptr <= '0;
    end else if (granted) begin
      rr_ptr <= (grant_index == CAND_W'(NUM_CAND - 1)) ? '0 : grant_index + 1'b1;
    end
  end

  // Granted flit
  logic [130:0] flit;
  logic         flit_poison;
  logic [52:0]  flit_header;
  logic [1:0]   flit_port;
  logic         do_data;
  logic         do_finish;
  logic         do_good;
  logic         do_close;
  logic         do_read;
  logic         do_write;

  always_comb begin
    flit = '0;
    for (int cand = 0; cand < NUM_CAND; cand++) begin
      flit = flit | (front_flit[cand] & {131{grant[cand]}});
    end
  end

  assign flit_poison = flit[128];
  assign flit_header = {flit[H_SRC_HI:H_SRC_LO], flit[H_TAG_HI:H_TAG_LO], flit[H_ADDR_HI:H_ADDR_LO]};
  assign flit_port = 2'(grant_index / CAND_W'(NUM_REQ_VCS));

  // A write head that carries the tail is a cut packet, answered at once
  logic do_cut;

  assign do_cut = do_write && flit[129];
  assign do_data = |(grant & act_data);
  assign do_finish = |(grant & act_finish);
  assign do_good = |(grant & act_good);
  assign do_close = |(grant & act_close);
  assign do_read = |(grant & act_read);
  assign do_write = |(grant & act_write);

  assign pop = grant & (act_data | act_read | act_write | act_drop);

  // Collection of one write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
    end else if (do_write && !do_cut) begin
      lock_valid <= 1'b1;
    end else if (do_close || do_finish) begin
      lock_valid <= 1'b0;
    end
  end

  logic lock_clk;

  noc_clock_gate u_lock_gate (
    .clk         (clk),
    .enable      (do_write),
    .test_enable (scan_en),
    .gated_clk   (lock_clk)
  );

  always_ff @(posedge lock_clk) begin
    lock_cand <= grant;
    lock_slot <= free_number;
    lock_strb <= flit[H_STRB_HI:H_STRB_LO];
    lock_addr <= flit[H_ADDR_HI:H_ADDR_LO];
  end

  always_ff @(posedge clk) begin
    if (do_write) begin
      lock_count <= 2'd0;
      lock_bad <= flit_poison || !mc_up;
    end else begin
      if (do_data) begin
        lock_count <= lock_count + 1'b1;
      end
      if (lock_valid && !mc_up) begin
        lock_bad <= 1'b1;
      end
    end
  end

  // Commands
  assign cmd_valid = (do_read && !flit_poison) || (do_finish && do_good);
  assign cmd_data = do_read ? {1'b0, flit[H_ADDR_HI:H_ADDR_LO], free_number, {STRB_W{1'b0}}}
                            : {1'b1, lock_addr, lock_slot, lock_strb};

  // Transaction table
  assign alloc_valid = do_read || do_write;
  assign alloc_write = do_write;
  assign alloc_header = flit_header;

  assign accept_valid = do_read || do_cut || do_finish || do_close;
  assign accept_port = flit_port;
  assign accept_number = (do_read || do_cut) ? free_number : lock_slot;
  assign accept_error = do_read ? flit_poison : !(do_finish && do_good);

  // Write buffer, one flit a cycle into one pair of macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_we <= 2'b00;
    end else begin
      wbuf_we <= {do_data && lock_count[0], do_data && !lock_count[0]};
    end
  end

  logic wbuf_clk;

  noc_clock_gate u_wbuf_gate (
    .clk         (clk),
    .enable      (do_data),
    .test_enable (scan_en),
    .gated_clk   (wbuf_clk)
  );

  always_ff @(posedge wbuf_clk) begin
    wbuf_waddr <= {lock_slot, lock_count[1]};
    wbuf_wdata <= flit[PAYLOAD_W-1:0];
  end

  assign busy = lock_valid || (wbuf_we != 2'b00);

endmodule
