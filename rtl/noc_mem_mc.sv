// Controller side of the memory partition, on mc_clk. Commands leave the crossing
// in acceptance order, write data follows from the write buffer in command order,
// and read beats are written into the read buffer at their tag. Every tag and slot
// handed to the controller stays held here until it completes, whatever happens to
// noc_clk, and completions that the noc_clk side has forgotten are dropped.
module noc_mem_mc
  import noc_pkg::*;
(
  input  logic                     clk,
  input  logic                     free_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     link_up,

  // Command crossing
  input  logic                     cmd_in_valid,
  input  logic [103:0]             cmd_in_data,
  output logic                     cmd_in_pop,

  // Controller port
  output logic                     mc_cmd_valid,
  input  logic                     mc_cmd_ready,
  output logic                     mc_cmd_write,
  output logic [LINE_ADDR_W-1:0]   mc_cmd_addr,
  output logic [MC_TAG_W-1:0]      mc_cmd_tag,
  output logic                     mc_wdata_valid,
  input  logic                     mc_wdata_ready,
  output logic [MC_STRB_W-1:0]     mc_wdata_strb,
  output logic                     mc_wdata_last,
  input  logic                     mc_rdata_valid,
  input  logic [MC_DATA_W-1:0]     mc_rdata,
  input  logic [MC_TAG_W-1:0]      mc_rdata_tag,
  input  logic                     mc_rdata_last,
  input  logic                     mc_rdata_err,

  // Write buffer read port
  output logic                     wbuf_re,
  output logic [5:0]               wbuf_raddr,

  // Read buffer write port
  output logic                     rbuf_we,
  output logic [5:0]               rbuf_waddr,
  output logic [MC_DATA_W-1:0]     rbuf_wdata,

  // Completions
  output logic                     read_done_valid,
  output logic [5:0]               read_done_data,
  output logic                     write_done_valid,
  output logic [MC_TAG_W-1:0]      write_done_slot,

  output logic [31:0]              read_held,
  output logic [31:0]              write_held,
  output logic                     busy
);

  // Queue of write lines waiting for their data beats
  localparam int WQ_DEPTH = 2;

  logic [MC_TAG_W-1:0]   wq_slot [WQ_DEPTH];
  logic [STRB_W-1:0]     wq_strb [WQ_DEPTH];
  logic                  wq_write_ptr;
  logic                  wq_read_ptr;
  logic [1:0]            wq_count;
  logic [1:0]            lines_accepted;

  // Command stage
  // After a noc_clk reset, new commands wait until the controller has finished
  // everything it held from before, so that a number is never handed out while
  // its old data can still return.
  logic cmd_in_write;
  logic stale_any;
  logic cmd_take;
  logic cmd_handshake;

  assign cmd_in_write = cmd_in_data[103];
  assign cmd_take = cmd_in_valid && (!mc_cmd_valid || mc_cmd_ready) && !stale_any
                 && !(cmd_in_write && wq_count == 2'(WQ_DEPTH));
  assign cmd_in_pop = cmd_take;
  assign cmd_handshake = mc_cmd_valid && mc_cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_cmd_valid <= 1'b0;
    end else if (cmd_take) begin
      mc_cmd_valid <= 1'b1;
    end else if (mc_cmd_ready) begin
      mc_cmd_valid <= 1'b0;
    end
  end

  logic cmd_clk;

  noc_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_take),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    mc_cmd_write <= cmd_in_write;
    mc_cmd_addr <= cmd_in_data[102:69];
    mc_cmd_tag <= cmd_in_data[68:64];
  end

  for (genvar entry = 0; entry < WQ_DEPTH; entry++) begin : g_wq
    logic entry_clk;

    noc_clock_gate u_gate (
      .clk         (clk),
      .enable      (cmd_take && cmd_in_write && (wq_write_ptr == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [MC_TAG_W-1:0] entry_slot;
    logic [STRB_W-1:0]   entry_strb;

    always_ff @(posedge entry_clk) begin
      entry_slot <= cmd_in_data[68:64];
      entry_strb <= cmd_in_data[63:0];
    end

    assign wq_slot[entry] = entry_slot;
    assign wq_strb[entry] = entry_strb;
  end

  // Write data, two beats a line, read from the write buffer
  // The macro keeps its read data while its read enable is low, so the beat on
  // mc_wdata holds while the controller stalls.
  logic                line_ready;
  logic                beat_issue;
  logic                beat_number;
  logic                beat_done;
  logic [MC_TAG_W-1:0] out_slot;

  assign line_ready = (wq_count != 2'd0) && (lines_accepted != 2'd0);
  assign beat_issue = line_ready && (!mc_wdata_valid || mc_wdata_ready);
  assign beat_done = mc_wdata_valid && mc_wdata_ready && mc_wdata_last;
  assign wbuf_re = beat_issue;
  assign wbuf_raddr = {wq_slot[wq_read_ptr], beat_number};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_wdata_valid <= 1'b0;
      beat_number <= 1'b0;
      wq_write_ptr <= '0;
      wq_read_ptr <= '0;
      wq_count <= '0;
      lines_accepted <= '0;
    end else begin
      if (beat_issue) begin
        mc_wdata_valid <= 1'b1;
        beat_number <= !beat_number;
      end else if (mc_wdata_ready) begin
        mc_wdata_valid <= 1'b0;
      end
      if (cmd_take && cmd_in_write) begin
        wq_write_ptr <= !wq_write_ptr;
      end
      if (beat_issue && beat_number) begin
        wq_read_ptr <= !wq_read_ptr;
      end
      wq_count <= wq_count + 2'(cmd_take && cmd_in_write) - 2'(beat_issue && beat_number);
      lines_accepted <= lines_accepted + 2'(cmd_handshake && mc_cmd_write)
                      - 2'(beat_issue && beat_number);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_issue) begin
      mc_wdata_last <= beat_number;
      mc_wdata_strb <= beat_number ? wq_strb[wq_read_ptr][63:32] : wq_strb[wq_read_ptr][31:0];
      out_slot <= wq_slot[wq_read_ptr];
    end
  end

  // Read data, registered at the port
  // The register sits on the free-running clock behind a gate of its own, because
  // a beat has no ready and must be taken whatever the side's root gate does.
  logic                  beat_valid;
  logic [MC_DATA_W-1:0]  beat_data;
  logic [MC_TAG_W-1:0]   beat_tag;
  logic                  beat_last;
  logic                  beat_error;
  logic                  beat_clk;

  noc_clock_gate u_beat_gate (
    .clk         (free_clk),
    .enable      (mc_rdata_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mc_rdata_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= mc_rdata;
    beat_tag <= mc_rdata_tag;
    beat_last <= mc_rdata_last;
    beat_error <= mc_rdata_err;
  end

  logic [31:0] beat_select;
  logic        beat_taken;

  assign beat_select = 32'd1 << beat_tag;
  assign beat_taken = beat_valid && ((read_held & beat_select) != '0);
  assign rbuf_we = beat_taken;
  assign rbuf_waddr = {beat_tag, beat_last};
  assign rbuf_wdata = beat_data;

  // Held tags and slots
  // While the crossing is down, everything held is marked stale, and a stale
  // entry completes here without telling the noc_clk side.
  logic [31:0] read_stale;
  logic [31:0] write_stale;
  logic [31:0] read_error;
  logic        read_finish;
  logic        write_finish;

  logic [31:0] read_take;
  logic [31:0] read_lost;
  logic [31:0] read_clear;

  assign stale_any = (read_stale != '0) || (write_stale != '0);
  assign read_finish = beat_taken && beat_last;
  assign write_finish = beat_done;
  assign read_take = (cmd_take && !cmd_in_write) ? (32'd1 << cmd_in_data[68:64]) : 32'd0;
  assign read_lost = link_up ? 32'd0 : read_held;
  assign read_clear = read_finish ? beat_select : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= '0;
      read_stale <= '0;
      read_error <= '0;
    end else begin
      read_held <= (read_held | read_take) & ~read_clear;
      read_stale <= (read_stale | read_lost) & ~read_clear;
      if (beat_taken) begin
        read_error <= (read_error & ~beat_select) | (beat_select & {32{!beat_last && beat_error}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held <= '0;
      write_stale <= '0;
    end else begin
      if (!link_up) begin
        write_stale <= write_stale | write_held;
      end
      if (cmd_take && cmd_in_write) begin
        write_held[cmd_in_data[68:64]] <= 1'b1;
      end
      if (write_finish) begin
        write_held[out_slot] <= 1'b0;
        write_stale[out_slot] <= 1'b0;
      end
    end
  end

  // Completions are registered, to keep the tag lookups off the crossing's write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_valid <= 1'b0;
      write_done_valid <= 1'b0;
    end else begin
      read_done_valid <= read_finish && ((read_stale & beat_select) == '0);
      write_done_valid <= write_finish && !write_stale[out_slot];
    end
  end

  always_ff @(posedge clk) begin
    read_done_data <= {beat_tag, ((read_error & beat_select) != '0) || beat_error};
    write_done_slot <= out_slot;
  end

  assign busy = cmd_in_valid || mc_cmd_valid || (wq_count != 2'd0) || mc_wdata_valid
             || (read_held != '0) || (write_held != '0) || beat_valid || read_done_valid || write_done_valid;

endmodule
