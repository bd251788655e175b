// Memory partition. Four router ports feed a round-robin merge that takes one
// request flit a cycle, writes write data into the write buffer macros and sends
// commands to mc_clk through a gray-pointer FIFO. Read data comes back into the
// read buffer at its tag, completions cross back, and each port gets its responses
// in the order its requests were accepted.
module noc_mem
  import noc_pkg::*;
#(
  parameter int NUM_VCS = DEFAULT_NUM_VCS
)
(
  // Clocks and resets
  input  logic                     noc_clk,
  input  logic                     noc_rst_n,
  input  logic                     mc_clk,
  input  logic                     mc_rst_n,

  // Straps
  input  logic [SEG_W-1:0]         seg_id,

  // Router 0
  input  logic                     rtr0_rx_valid,
  input  logic [FLIT_W-1:0]        rtr0_rx_flit,
  output logic [NUM_VCS-1:0]       rtr0_rx_credit,
  output logic                     rtr0_rx_up,
  output logic                     rtr0_tx_valid,
  output logic [FLIT_W-1:0]        rtr0_tx_flit,
  input  logic [NUM_VCS-1:0]       rtr0_tx_credit,
  input  logic                     rtr0_tx_up,

  // Router 1
  input  logic                     rtr1_rx_valid,
  input  logic [FLIT_W-1:0]        rtr1_rx_flit,
  output logic [NUM_VCS-1:0]       rtr1_rx_credit,
  output logic                     rtr1_rx_up,
  output logic                     rtr1_tx_valid,
  output logic [FLIT_W-1:0]        rtr1_tx_flit,
  input  logic [NUM_VCS-1:0]       rtr1_tx_credit,
  input  logic                     rtr1_tx_up,

  // Router 2
  input  logic                     rtr2_rx_valid,
  input  logic [FLIT_W-1:0]        rtr2_rx_flit,
  output logic [NUM_VCS-1:0]       rtr2_rx_credit,
  output logic                     rtr2_rx_up,
  output logic                     rtr2_tx_valid,
  output logic [FLIT_W-1:0]        rtr2_tx_flit,
  input  logic [NUM_VCS-1:0]       rtr2_tx_credit,
  input  logic                     rtr2_tx_up,

  // Router 3
  input  logic                     rtr3_rx_valid,
  input  logic [FLIT_W-1:0]        rtr3_rx_flit,
  output logic [NUM_VCS-1:0]       rtr3_rx_credit,
  output logic                     rtr3_rx_up,
  output logic                     rtr3_tx_valid,
  output logic [FLIT_W-1:0]        rtr3_tx_flit,
  input  logic [NUM_VCS-1:0]       rtr3_tx_credit,
  input  logic                     rtr3_tx_up,

  // Controller port
  output logic                     mc_cmd_valid,
  input  logic                     mc_cmd_ready,
  output logic                     mc_cmd_write,
  output logic [LINE_ADDR_W-1:0]   mc_cmd_addr,
  output logic [MC_TAG_W-1:0]      mc_cmd_tag,
  output logic                     mc_wdata_valid,
  input  logic                     mc_wdata_ready,
  output logic [MC_DATA_W-1:0]     mc_wdata,
  output logic [MC_STRB_W-1:0]     mc_wdata_strb,
  output logic                     mc_wdata_last,
  input  logic                     mc_rdata_valid,
  input  logic [MC_DATA_W-1:0]     mc_rdata,
  input  logic [MC_TAG_W-1:0]      mc_rdata_tag,
  input  logic                     mc_rdata_last,
  input  logic                     mc_rdata_err,

  // Configuration
  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_W-1:0]    cfg_addr,
  input  logic [CFG_DATA_W-1:0]    cfg_data,

  // Scan
  input  logic                     scan_en,
  input  logic [MEM_SCAN_CHAINS-1:0]    scan_in,
  output logic [MEM_SCAN_CHAINS-1:0]    scan_out
);


  localparam int NUM_REQ_VCS = NUM_VCS / 2;
  localparam int NUM_CAND = 4 * NUM_REQ_VCS;
  localparam logic [CFG_ADDR_W-1:0] ADDR_VC_ENABLE = 12'h040;
  localparam logic [CFG_ADDR_W-1:0] ADDR_FENCE = 12'h041;

  assign scan_out = '0;

  // Resets
  logic noc_reset_n;
  logic mc_reset_n;
  logic mc_alive;
  logic noc_alive;

  noc_reset_sync u_noc_reset_sync (
    .clk       (noc_clk),
    .rst_n_pin (noc_rst_n),
    .rst_n     (noc_reset_n)
  );

  noc_reset_sync u_mc_reset_sync (
    .clk       (mc_clk),
    .rst_n_pin (mc_rst_n),
    .rst_n     (mc_reset_n)
  );

  noc_sync u_mc_alive_sync (
    .clk (noc_clk),
    .d   (mc_reset_n),
    .q   (mc_alive)
  );

  noc_sync u_noc_alive_sync (
    .clk (mc_clk),
    .d   (noc_reset_n),
    .q   (noc_alive)
  );

  // Crossing restart
  // Each side takes its ends of the three two-clock FIFOs round RUN, STOP, CLEAR
  // and READY, and moves on only when it sees the other side at its own step or
  // one ahead. So a side zeroes its pointers only after the other side has
  // stopped, and neither runs again before both have zeroed them. The states are
  // gray coded and each is held for at least four cycles, more than two cycles of
  // the slower clock, so a synchronized copy never shows a state that the side
  // was not in. Only with both resets asserted are the states forced, which gives
  // them a value at power-on.
  typedef enum logic [1:0] {
    CROSS_RUN   = 2'b00,
    CROSS_STOP  = 2'b01,
    CROSS_CLEAR = 2'b11,
    CROSS_READY = 2'b10
  } cross_state_t;

  function automatic cross_state_t cross_next(cross_state_t own, cross_state_t other, logic reset_n);
    case (own)
      CROSS_RUN:   return (!reset_n || other == CROSS_STOP) ? CROSS_STOP : CROSS_RUN;
      CROSS_STOP:  return (other == CROSS_STOP || other == CROSS_CLEAR) ? CROSS_CLEAR : CROSS_STOP;
      CROSS_CLEAR: return (reset_n && (other == CROSS_CLEAR || other == CROSS_READY)) ? CROSS_READY : CROSS_CLEAR;
      default:     return (other != CROSS_CLEAR) ? CROSS_RUN : CROSS_READY;
    endcase
  endfunction

  cross_state_t noc_cross;
  cross_state_t mc_cross;
  cross_state_t noc_cross_next;
  cross_state_t mc_cross_next;
  logic [1:0]   noc_cross_mc;
  logic [1:0]   mc_cross_noc;
  logic [1:0]   noc_dwell;
  logic [1:0]   mc_dwell;
  logic         noc_link_up;
  logic         mc_link_up;
  logic         noc_clear_n;
  logic         mc_clear_n;

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_cross_sync
    noc_sync u_mc_state_sync (
      .clk (noc_clk),
      .d   (mc_cross[bit_index]),
      .q   (mc_cross_noc[bit_index])
    );
    noc_sync u_noc_state_sync (
      .clk (mc_clk),
      .d   (noc_cross[bit_index]),
      .q   (noc_cross_mc[bit_index])
    );
  end

  assign noc_cross_next = cross_next(noc_cross, cross_state_t'(mc_cross_noc), noc_reset_n);
  assign mc_cross_next = cross_next(mc_cross, cross_state_t'(noc_cross_mc), mc_reset_n);

  always_ff @(posedge noc_clk) begin
    if (!noc_reset_n && !mc_alive) begin
      noc_cross <= CROSS_STOP;
      noc_dwell <= 2'd0;
    end else if (noc_dwell != 2'd3) begin
      noc_dwell <= noc_dwell + 1'b1;
    end else if (noc_cross_next != noc_cross) begin
      noc_cross <= noc_cross_next;
      noc_dwell <= 2'd0;
    end
  end

  always_ff @(posedge mc_clk) begin
    if (!mc_reset_n && !noc_alive) begin
      mc_cross <= CROSS_STOP;
      mc_dwell <= 2'd0;
    end else if (mc_dwell != 2'd3) begin
      mc_dwell <= mc_dwell + 1'b1;
    end else if (mc_cross_next != mc_cross) begin
      mc_cross <= mc_cross_next;
      mc_dwell <= 2'd0;
    end
  end

  always_ff @(posedge noc_clk) begin
    noc_link_up <= noc_reset_n && (noc_cross == CROSS_RUN);
  end

  always_ff @(posedge mc_clk) begin
    mc_link_up <= mc_reset_n && (mc_cross == CROSS_RUN);
  end

  assign noc_clear_n = (noc_cross != CROSS_CLEAR);
  assign mc_clear_n = (mc_cross != CROSS_CLEAR);

  // Configuration registers
  // The bus is registered first, because its inputs arrive late in the cycle.
  // Input fences still drop a flit that arrives in the cycle after the write,
  // since arriving flits are sorted a cycle after the input register.
  logic                  cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_write_addr;
  logic [3:0]            cfg_write_data;
  logic [NUM_VCS-1:0]    vc_enable;
  logic [3:0]            fence;
  logic [3:0]            fence_next;

  always_ff @(posedge noc_clk) begin
    if (!noc_reset_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= cfg_valid;
    end
  end

  always_ff @(posedge noc_clk) begin
    cfg_write_addr <= cfg_addr;
    cfg_write_data <= cfg_data[3:0];
  end

  assign fence_next = (cfg_write && cfg_write_addr == ADDR_FENCE) ? cfg_write_data : fence;

  always_ff @(posedge noc_clk) begin
    if (!noc_reset_n) begin
      vc_enable <= '1;
      fence <= 4'd0;
    end else begin
      fence <= fence_next;
      if (cfg_write && cfg_write_addr == ADDR_VC_ENABLE) begin
        vc_enable <= cfg_write_data[NUM_VCS-1:0];
      end
    end
  end

  // Router ports
  logic [3:0]                    rx_valid;
  logic [3:0][FLIT_W-1:0]        rx_flit;
  logic [3:0][NUM_VCS-1:0]       rx_credit;
  logic [3:0]                    rx_up;
  logic [3:0]                    tx_valid;
  logic [3:0][FLIT_W-1:0]        tx_flit;
  logic [3:0][NUM_VCS-1:0]       tx_credit;
  logic [3:0]                    tx_up_pin;
  logic [3:0]                    tx_up;

  assign rx_valid = {rtr3_rx_valid, rtr2_rx_valid, rtr1_rx_valid, rtr0_rx_valid};
  assign rx_flit = {rtr3_rx_flit, rtr2_rx_flit, rtr1_rx_flit, rtr0_rx_flit};
  assign tx_credit = {rtr3_tx_credit, rtr2_tx_credit, rtr1_tx_credit, rtr0_tx_credit};
  assign tx_up_pin = {rtr3_tx_up, rtr2_tx_up, rtr1_tx_up, rtr0_tx_up};

  assign rtr0_rx_credit = rx_credit[0];
  assign rtr1_rx_credit = rx_credit[1];
  assign rtr2_rx_credit = rx_credit[2];
  assign rtr3_rx_credit = rx_credit[3];
  assign rtr0_rx_up = rx_up[0];
  assign rtr1_rx_up = rx_up[1];
  assign rtr2_rx_up = rx_up[2];
  assign rtr3_rx_up = rx_up[3];
  assign rtr0_tx_valid = tx_valid[0];
  assign rtr1_tx_valid = tx_valid[1];
  assign rtr2_tx_valid = tx_valid[2];
  assign rtr3_tx_valid = tx_valid[3];
  assign rtr0_tx_flit = tx_flit[0];
  assign rtr1_tx_flit = tx_flit[1];
  assign rtr2_tx_flit = tx_flit[2];
  assign rtr3_tx_flit = tx_flit[3];

  logic [3:0][NUM_VCS-1:0] tx_credit_reg;

  always_ff @(posedge noc_clk) begin
    if (!noc_reset_n) begin
      tx_up <= 4'd0;
      tx_credit_reg <= '0;
    end else begin
      tx_up <= tx_up_pin;
      tx_credit_reg <= tx_credit;
    end
  end

  // Root clock gates
  // Each enable is its unit's activity in this cycle, and every gate is open in
  // reset so that the synchronous resets reach the flops behind it.
  logic [3:0] port_busy;
  logic [3:0] port_enable;
  logic [3:0] port_clk;
  logic       merge_busy;
  logic       order_busy;
  logic       resp_busy;
  logic       read_done_valid_noc;
  logic       write_done_valid_noc;
  logic       read_done_valid_reg;
  logic       write_done_valid_reg;
  logic       merge_enable;
  logic       merge_clk;
  logic       mc_busy;
  logic       mc_enable;
  logic       mc_gated_clk;

  assign port_enable = {4{!noc_reset_n}} | port_busy;
  assign merge_enable = !noc_reset_n || (port_busy != 4'd0) || merge_busy || order_busy || resp_busy
                     || read_done_valid_reg || write_done_valid_reg;
  assign mc_enable = !mc_reset_n || mc_busy;

  noc_clock_gate u_rtr0_gate (
    .clk         (noc_clk),
    .enable      (port_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[0])
  );

  noc_clock_gate u_rtr1_gate (
    .clk         (noc_clk),
    .enable      (port_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[1])
  );

  noc_clock_gate u_rtr2_gate (
    .clk         (noc_clk),
    .enable      (port_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[2])
  );

  noc_clock_gate u_rtr3_gate (
    .clk         (noc_clk),
    .enable      (port_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[3])
  );

  noc_clock_gate u_merge_gate (
    .clk         (noc_clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  noc_clock_gate u_mc_gate (
    .clk         (mc_clk),
    .enable      (mc_enable),
    .test_enable (scan_en),
    .gated_clk   (mc_gated_clk)
  );

  // Receivers
  logic [NUM_CAND-1:0]           front_valid;
  logic [NUM_CAND-1:0][130:0]    front_flit;
  logic [NUM_CAND-1:0]           pop;

  for (genvar port = 0; port < 4; port++) begin : g_rx
    noc_mem_rx #(
      .NUM_VCS (NUM_VCS)
    ) u_rx (
      .clk         (port_clk[port]),
      .free_clk    (noc_clk),
      .rst_n       (noc_reset_n),
      .scan_en     (scan_en),
      .fence       (fence[port]),
      .neighbour_up (tx_up[port]),
      .rx_valid    (rx_valid[port]),
      .rx_flit     (rx_flit[port]),
      .rx_credit   (rx_credit[port]),
      .rx_up       (rx_up[port]),
      .pop         (pop[port*NUM_REQ_VCS +: NUM_REQ_VCS]),
      .front_valid (front_valid[port*NUM_REQ_VCS +: NUM_REQ_VCS]),
      .front_flit  (front_flit[port*NUM_REQ_VCS +: NUM_REQ_VCS]),
      .busy        (port_busy[port])
    );
  end

  // Merge
  logic                  free_valid;
  logic [MC_TAG_W-1:0]   free_number;
  logic                  cmd_ready;
  logic                  cmd_valid;
  logic [103:0]          cmd_data;
  logic [1:0]            wbuf_we;
  logic [5:0]            wbuf_waddr;
  logic [127:0]          wbuf_wdata;
  logic                  alloc_valid;
  logic                  alloc_write;
  logic [52:0]           alloc_header;
  logic                  accept_valid;
  logic [1:0]            accept_port;
  logic [MC_TAG_W-1:0]   accept_number;
  logic                  accept_error;

  noc_mem_merge #(
    .NUM_VCS (NUM_VCS)
  ) u_merge (
    .clk             (merge_clk),
    .rst_n           (noc_reset_n),
    .scan_en         (scan_en),
    .mc_up           (noc_link_up),
    .front_valid     (front_valid),
    .front_flit      (front_flit),
    .pop             (pop),
    .close_port      (fence | ~tx_up),
    .free_valid      (free_valid),
    .free_number     (free_number),
    .cmd_ready       (cmd_ready),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .wbuf_we         (wbuf_we),
    .wbuf_waddr      (wbuf_waddr),
    .wbuf_wdata      (wbuf_wdata),
    .alloc_valid     (alloc_valid),
    .alloc_write     (alloc_write),
    .alloc_header    (alloc_header),
    .accept_valid    (accept_valid),
    .accept_port     (accept_port),
    .accept_number   (accept_number),
    .accept_error    (accept_error),
    .busy            (merge_busy)
  );

  // Transaction table
  logic [31:0]           read_held_mc;
  logic [31:0]           write_held_mc;
  logic [31:0]           read_held;
  logic [31:0]           write_held;
  logic [5:0]            read_done_data_noc;
  logic [MC_TAG_W-1:0]   write_done_slot_noc;
  logic [5:0]            read_done_data_reg;
  logic [MC_TAG_W-1:0]   write_done_slot_reg;
  logic [3:0][MC_TAG_W-1:0] head_number;
  logic [3:0]            head_write;
  logic [3:0]            head_error;
  logic [3:0]            next_ready;
  logic [3:0]            next_write;
  logic [3:0]            next_dest0;
  logic [3:0]            pop_ports;
  logic                  release_valid;
  logic [MC_TAG_W-1:0]   release_number;
  logic [MC_TAG_W-1:0]   lookup_number;
  logic [52:0]           lookup_header;

  for (genvar index = 0; index < 32; index++) begin : g_held_sync
    noc_sync u_read_held_sync (
      .clk (noc_clk),
      .d   (read_held_mc[index]),
      .q   (read_held[index])
    );
    noc_sync u_write_held_sync (
      .clk (noc_clk),
      .d   (write_held_mc[index]),
      .q   (write_held[index])
    );
  end

  noc_mem_order u_order (
    .clk              (merge_clk),
    .rst_n            (noc_reset_n),
    .scan_en          (scan_en),
    .mc_up            (noc_link_up),
    .held             (read_held | write_held),
    .free_valid       (free_valid),
    .free_number      (free_number),
    .alloc_in_valid   (alloc_valid),
    .alloc_in_write   (alloc_write),
    .alloc_in_header  (alloc_header),
    .accept_in_valid  (accept_valid),
    .accept_in_port   (accept_port),
    .accept_in_number (accept_number),
    .accept_in_error  (accept_error),
    .read_done_valid  (read_done_valid_reg),
    .read_done_tag    (read_done_data_reg[5:1]),
    .read_done_error  (read_done_data_reg[0]),
    .write_done_valid (write_done_valid_reg),
    .write_done_slot  (write_done_slot_reg),
    .head_number      (head_number),
    .head_write       (head_write),
    .head_error       (head_error),
    .next_ready       (next_ready),
    .next_write       (next_write),
    .next_dest0       (next_dest0),
    .pop_ports        (pop_ports),
    .release_valid    (release_valid),
    .release_number   (release_number),
    .lookup_number    (lookup_number),
    .lookup_header    (lookup_header),
    .busy             (order_busy)
  );

  // Responses
  logic                  rbuf_re;
  logic [5:0]            rbuf_raddr;
  logic [MC_DATA_W-1:0]  rbuf_rdata;

  noc_mem_resp #(
    .NUM_VCS (NUM_VCS)
  ) u_resp (
    .clk           (merge_clk),
    .free_clk      (noc_clk),
    .rst_n         (noc_reset_n),
    .scan_en       (scan_en),
    .seg_id        (seg_id),
    .vc_enable     (vc_enable),
    .fence         (fence | ~tx_up),
    .fence_next    (fence_next | ~tx_up),
    .head_number   (head_number),
    .head_write    (head_write),
    .head_error    (head_error),
    .next_ready    (next_ready),
    .next_write    (next_write),
    .next_dest0    (next_dest0),
    .pop_ports     (pop_ports),
    .release_valid (release_valid),
    .release_number (release_number),
    .lookup_number (lookup_number),
    .lookup_header (lookup_header),
    .rbuf_re       (rbuf_re),
    .rbuf_raddr    (rbuf_raddr),
    .rbuf_rdata    (rbuf_rdata),
    .tx_valid      (tx_valid),
    .tx_flit       (tx_flit),
    .tx_credit     (tx_credit_reg),
    .tx_up         (tx_up),
    .busy          (resp_busy)
  );

  // Crossings
  // Pointers are zeroed only in CLEAR. In the other steps a side that is not up
  // neither pushes nor pops, and its pointers hold.
  logic                  cmd_push;
  logic                  cmd_room;
  logic                  cmd_valid_fifo;
  logic                  cmd_valid_mc;
  logic [103:0]          cmd_data_mc;
  logic                  cmd_pop_mc;
  logic                  read_done_push;
  logic                  read_done_valid_fifo;
  logic                  read_done_valid_mc;
  logic [5:0]            read_done_data_mc;
  logic                  write_done_push;
  logic                  write_done_valid_fifo;
  logic                  write_done_valid_mc;
  logic [MC_TAG_W-1:0]   write_done_slot_mc;

  // A write's last data flit reaches its macro a cycle after the command is
  // pushed, and a reset in between cancels it, so nothing is pushed in the first
  // cycle of a reset, while noc_link_up is still high.
  assign cmd_push = cmd_valid && noc_link_up && noc_reset_n;
  assign cmd_ready = cmd_room && noc_link_up;
  assign cmd_valid_mc = cmd_valid_fifo && mc_link_up;

  noc_cdc_fifo #(
    .WIDTH  (104),
    .ADDR_W (2)
  ) u_cmd_fifo (
    .wclk    (noc_clk),
    .wrst_n  (noc_clear_n),
    .w_valid (cmd_push),
    .w_data  (cmd_data),
    .w_ready (cmd_room),
    .rclk    (mc_clk),
    .rrst_n  (mc_clear_n),
    .r_valid (cmd_valid_fifo),
    .r_data  (cmd_data_mc),
    .r_ready (cmd_pop_mc)
  );

  // The noc_clk side takes a completion every cycle and the mc_clk side makes at most one
  // every two cycles, so these never fill while noc_clk runs at least half as fast as mc_clk
  assign read_done_push = read_done_valid_mc && mc_link_up;
  assign write_done_push = write_done_valid_mc && mc_link_up;
  assign read_done_valid_noc = read_done_valid_fifo && noc_link_up;
  assign write_done_valid_noc = write_done_valid_fifo && noc_link_up;

  noc_cdc_fifo #(
    .WIDTH  (6),
    .ADDR_W (3)
  ) u_read_done_fifo (
    .wclk    (mc_clk),
    .wrst_n  (mc_clear_n),
    .w_valid (read_done_push),
    .w_data  (read_done_data_mc),
    .w_ready (),
    .rclk    (noc_clk),
    .rrst_n  (noc_clear_n),
    .r_valid (read_done_valid_fifo),
    .r_data  (read_done_data_noc),
    .r_ready (noc_link_up)
  );

  noc_cdc_fifo #(
    .WIDTH  (MC_TAG_W),
    .ADDR_W (3)
  ) u_write_done_fifo (
    .wclk    (mc_clk),
    .wrst_n  (mc_clear_n),
    .w_valid (write_done_push),
    .w_data  (write_done_slot_mc),
    .w_ready (),
    .rclk    (noc_clk),
    .rrst_n  (noc_clear_n),
    .r_valid (write_done_valid_fifo),
    .r_data  (write_done_slot_noc),
    .r_ready (noc_link_up)
  );

  // Completions are registered before they reach the transaction table
  always_ff @(posedge noc_clk) begin
    if (!noc_link_up) begin
      read_done_valid_reg <= 1'b0;
      write_done_valid_reg <= 1'b0;
    end else begin
      read_done_valid_reg <= read_done_valid_noc;
      write_done_valid_reg <= write_done_valid_noc;
    end
  end

  always_ff @(posedge noc_clk) begin
    if (read_done_valid_noc) begin
      read_done_data_reg <= read_done_data_noc;
    end
    if (write_done_valid_noc) begin
      write_done_slot_reg <= write_done_slot_noc;
    end
  end

  // Controller side
  logic                  wbuf_re;
  logic [5:0]            wbuf_raddr;
  logic                  rbuf_we;
  logic [5:0]            rbuf_waddr;
  logic [MC_DATA_W-1:0]  rbuf_wdata;

  noc_mem_mc u_mc (
    .clk              (mc_gated_clk),
    .free_clk         (mc_clk),
    .rst_n            (mc_reset_n),
    .scan_en          (scan_en),
    .link_up          (mc_link_up),
    .cmd_in_valid     (cmd_valid_mc),
    .cmd_in_data      (cmd_data_mc),
    .cmd_in_pop       (cmd_pop_mc),
    .mc_cmd_valid     (mc_cmd_valid),
    .mc_cmd_ready     (mc_cmd_ready),
    .mc_cmd_write     (mc_cmd_write),
    .mc_cmd_addr      (mc_cmd_addr),
    .mc_cmd_tag       (mc_cmd_tag),
    .mc_wdata_valid   (mc_wdata_valid),
    .mc_wdata_ready   (mc_wdata_ready),
    .mc_wdata_strb    (mc_wdata_strb),
    .mc_wdata_last    (mc_wdata_last),
    .mc_rdata_valid   (mc_rdata_valid),
    .mc_rdata         (mc_rdata),
    .mc_rdata_tag     (mc_rdata_tag),
    .mc_rdata_last    (mc_rdata_last),
    .mc_rdata_err     (mc_rdata_err),
    .wbuf_re          (wbuf_re),
    .wbuf_raddr       (wbuf_raddr),
    .rbuf_we          (rbuf_we),
    .rbuf_waddr       (rbuf_waddr),
    .rbuf_wdata       (rbuf_wdata),
    .read_done_valid  (read_done_valid_mc),
    .read_done_data   (read_done_data_mc),
    .write_done_valid (write_done_valid_mc),
    .write_done_slot  (write_done_slot_mc),
    .read_held        (read_held_mc),
    .write_held       (write_held_mc),
    .busy             (mc_busy)
  );

  // Write buffer: noc_clk writes one flit into a pair of macros, mc_clk reads a beat

  sram_64x64 u_wbuf_0 (
    .wclk  (merge_clk),
    .we    (wbuf_we[0]),
    .waddr (wbuf_waddr),
    .wdata (wbuf_wdata[63:0]),
    .rclk  (mc_gated_clk),
    .re    (wbuf_re),
    .raddr (wbuf_raddr),
    .rdata (mc_wdata[63:0])
  );

  sram_64x64 u_wbuf_1 (
    .wclk  (merge_clk),
    .we    (wbuf_we[0]),
    .waddr (wbuf_waddr),
    .wdata (wbuf_wdata[127:64]),
    .rclk  (mc_gated_clk),
    .re    (wbuf_re),
    .raddr (wbuf_raddr),
    .rdata (mc_wdata[127:64])
  );

  sram_64x64 u_wbuf_2 (
    .wclk  (merge_clk),
    .we    (wbuf_we[1]),
    .waddr (wbuf_waddr),
    .wdata (wbuf_wdata[63:0]),
    .rclk  (mc_gated_clk),
    .re    (wbuf_re),
    .raddr (wbuf_raddr),
    .rdata (mc_wdata[191:128])
  );

  sram_64x64 u_wbuf_3 (
    .wclk  (merge_clk),
    .we    (wbuf_we[1]),
    .waddr (wbuf_waddr),
    .wdata (wbuf_wdata[127:64]),
    .rclk  (mc_gated_clk),
    .re    (wbuf_re),
    .raddr (wbuf_raddr),
    .rdata (mc_wdata[255:192])
  );

  // Read buffer: mc_clk writes a beat at its tag, noc_clk reads it back

  sram_64x64 u_rbuf_0 (
    .wclk  (mc_gated_clk),
    .we    (rbuf_we),
    .waddr (rbuf_waddr),
    .wdata (rbuf_wdata[63:0]),
    .rclk  (merge_clk),
    .re    (rbuf_re),
    .raddr (rbuf_raddr),
    .rdata (rbuf_rdata[63:0])
  );

  sram_64x64 u_rbuf_1 (
    .wclk  (mc_gated_clk),
    .we    (rbuf_we),
    .waddr (rbuf_waddr),
    .wdata (rbuf_wdata[127:64]),
    .rclk  (merge_clk),
    .re    (rbuf_re),
    .raddr (rbuf_raddr),
    .rdata (rbuf_rdata[127:64])
  );

  sram_64x64 u_rbuf_2 (
    .wclk  (mc_gated_clk),
    .we    (rbuf_we),
    .waddr (rbuf_waddr),
    .wdata (rbuf_wdata[191:128]),
    .rclk  (merge_clk),
    .re    (rbuf_re),
    .raddr (rbuf_raddr),
    .rdata (rbuf_rdata[191:128])
  );

  sram_64x64 u_rbuf_3 (
    .wclk  (mc_gated_clk),
    .we    (rbuf_we),
    .waddr (rbuf_waddr),
    .wdata (rbuf_wdata[255:192]),
    .rclk  (merge_clk),
    .re    (rbuf_re),
    .raddr (rbuf_raddr),
    .rdata (rbuf_rdata[255:192])
  );

endmodule
