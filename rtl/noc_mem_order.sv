// Transaction table of the memory partition. A transaction number (0 to 31) is
// both the read tag and the write slot. Each entry keeps its response header and
// state, and the accepted entries of each router port form a linked list in
// acceptance order, so every port answers in order while the controller completes
// out of order.
module noc_mem_order
  import noc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  mc_up,

  // Numbers still held on the controller side
  input  logic [31:0]           held,

  output logic                  free_valid,
  output logic [MC_TAG_W-1:0]   free_number,

  // Merge
  input  logic                  alloc_in_valid,
  input  logic                  alloc_in_write,
  input  logic [52:0]           alloc_in_header,
  input  logic                  accept_in_valid,
  input  logic [1:0]            accept_in_port,
  input  logic [MC_TAG_W-1:0]   accept_in_number,
  input  logic                  accept_in_error,

  // Completions from the controller side
  input  logic                  read_done_valid,
  input  logic [MC_TAG_W-1:0]   read_done_tag,
  input  logic                  read_done_error,
  input  logic                  write_done_valid,
  input  logic [MC_TAG_W-1:0]   write_done_slot,

  // Response engine
  output logic [3:0][MC_TAG_W-1:0]   head_number,
  output logic [3:0]                 head_write,
  output logic [3:0]                 head_error,
  output logic [3:0]                 next_ready,
  output logic [3:0]                 next_write,
  output logic [3:0]                 next_dest0,
  input  logic [3:0]                 pop_ports,
  input  logic                       release_valid,
  input  logic [MC_TAG_W-1:0]        release_number,
  input  logic [MC_TAG_W-1:0]        lookup_number,
  output logic [52:0]                lookup_header,

  output logic                  busy
);

  logic [31:0]         in_use;
  logic [31:0]         is_write;
  logic [31:0]         listed;
  logic [31:0]         done;
  logic [31:0]         error;
  logic [52:0]         header [32];
  logic [MC_TAG_W-1:0] successor [32];
  logic [3:0][MC_TAG_W-1:0] next_head;
  logic [3:0]          next_error;

  // Allocations and acceptances are registered, to keep the merge decision off
  // the table update. Nothing can complete within that cycle, because a command
  // has yet to cross, and the free choice masks an allocation still in the stage.
  logic                alloc_valid;
  logic [MC_TAG_W-1:0] alloc_number;
  logic [31:0]         alloc_mask;
  logic [31:0]         free_mask;
  logic                alloc_write;
  logic [52:0]         alloc_header;
  logic                alloc_clk;

  noc_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (alloc_in_valid),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_mask <= '0;
    end else begin
      alloc_valid <= alloc_in_valid;
      alloc_mask <= alloc_in_valid ? free_mask : 32'd0;
    end
  end

  always_ff @(posedge alloc_clk) begin
    alloc_number <= free_number;
    alloc_write <= alloc_in_write;
    alloc_header <= alloc_in_header;
  end

  logic                accept_valid;
  logic [1:0]          accept_port;
  logic [MC_TAG_W-1:0] accept_number;
  logic                accept_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= accept_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_in_valid) begin
      accept_port <= accept_in_port;
      accept_number <= accept_in_number;
      accept_error <= accept_in_error;
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
      listed <= '0;
      done <= '0;
      error <= '0;
    end else begin
      // Controller side lost: outstanding entries end with SLVERR
      if (!mc_up) begin
        done <= done | (in_use & listed);
        error <= error | (in_use & listed & ~done);
      end

      // A completion always finds its entry listed, because the controller side
      // drops those of entries that this side has forgotten
      if (read_done_valid) begin
        done[read_done_tag] <= 1'b1;
        error[read_done_tag] <= read_done_error;
      end
      if (write_done_valid) begin
        done[write_done_slot] <= 1'b1;
      end

      if (alloc_valid) begin
        in_use[alloc_number] <= 1'b1;
        listed[alloc_number] <= 1'b0;
        done[alloc_number] <= 1'b0;
        error[alloc_number] <= 1'b0;
      end
      if (accept_valid) begin
        listed[accept_number] <= 1'b1;
        if (accept_error) begin
          done[accept_number] <= 1'b1;
          error[accept_number] <= 1'b1;
        end
      end

      if (release_valid) begin
        in_use[release_number] <= 1'b0;
        listed[release_number] <= 1'b0;
        done[release_number] <= 1'b0;
        error[release_number] <= 1'b0;
      end
    end
  end

  // Header entries, each behind its own clock gate
  for (genvar number = 0; number < 32; number++) begin : g_entry
    logic entry_clk;

    noc_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_valid && alloc_number == MC_TAG_W'(number)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [52:0] entry_header;
    logic        entry_write;

    always_ff @(posedge entry_clk) begin
      entry_header <= alloc_header;
      entry_write <= alloc_write;
    end

    assign header[number] = entry_header;
    assign is_write[number] = entry_write;
  end

  assign lookup_header = header[lookup_number];
  assign busy = (in_use != '0) || alloc_valid || accept_valid;

  // Free number, chosen a cycle ahead
  // The number being handed out and the one in the allocation stage are masked,
  // because their in_use bits are not set yet. Two lowest-free searches run side
  // by side, with and without the number on offer, and the merge's late
  // allocation only picks between them. Each search looks within bytes first,
  // which keeps it to a few levels of logic.
  function automatic logic [MC_TAG_W:0] lowest(input logic [31:0] bits);
    logic [3:0]      byte_any;
    logic [3:0][2:0] byte_index;
    lowest = '0;
    for (int group = 0; group < 4; group++) begin
      byte_any[group] = (bits[8*group +: 8] != 8'd0);
      byte_index[group] = 3'd0;
      for (int position = 7; position >= 0; position--) begin
        if (bits[8*group + position]) begin
          byte_index[group] = 3'(position);
        end
      end
    end
    for (int group = 3; group >= 0; group--) begin
      if (byte_any[group]) begin
        lowest = {1'b1, 2'(group), byte_index[group]};
      end
    end
  endfunction

  logic [31:0]         free;
  logic [MC_TAG_W:0]   pick;
  logic [MC_TAG_W:0]   pick_other;
  logic [MC_TAG_W:0]   pick_next;
  logic [31:0]         pick_mask;
  logic [31:0]         pick_other_mask;

  assign free = ~in_use & ~held & ~alloc_mask;
  assign pick = lowest(free);
  assign pick_other = lowest(free & ~free_mask);
  assign pick_mask = pick[MC_TAG_W] ? (32'd1 << pick[MC_TAG_W-1:0]) : 32'd0;
  assign pick_other_mask = pick_other[MC_TAG_W] ? (32'd1 << pick_other[MC_TAG_W-1:0]) : 32'd0;
  assign pick_next = alloc_in_valid ? pick_other : pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_number <= '0;
      free_mask <= '0;
    end else begin
      free_valid <= pick_next[MC_TAG_W];
      free_number <= pick_next[MC_TAG_W-1:0];
      free_mask <= alloc_in_valid ? pick_other_mask : pick_mask;
    end
  end

  // Response order of each port
  // The entry behind each head is kept in its own register, so a pop needs no
  // lookup before the head moves on.
  logic [3:0][MC_TAG_W-1:0] list_head;
  logic [3:0][MC_TAG_W-1:0] list_second;
  logic [3:0][MC_TAG_W-1:0] list_tail;
  logic [3:0][5:0]          list_count;

  always_ff @(posedge clk) begin
    if (accept_valid && list_count[accept_port] != 6'd0) begin
      successor[list_tail[accept_port]] <= accept_number;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        logic append;
        logic remove;
        append = accept_valid && (accept_port == 2'(port));
        remove = pop_ports[port];
        list_count[port] <= list_count[port] + 6'(append) - 6'(remove);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      logic append;
      logic remove;
      append = accept_valid && (accept_port == 2'(port));
      remove = pop_ports[port];
      if (append) begin
        list_tail[port] <= accept_number;
      end
      if (remove) begin
        list_head[port] <= (list_count[port] == 6'd1) ? accept_number : list_second[port];
        if (append && list_count[port] == 6'd2) begin
          list_second[port] <= accept_number;
        end else begin
          list_second[port] <= successor[list_second[port]];
        end
      end else if (append) begin
        if (list_count[port] == 6'd0) begin
          list_head[port] <= accept_number;
        end
        if (list_count[port] == 6'd1) begin
          list_second[port] <= accept_number;
        end
      end
    end
  end

  // The head of each list is looked up a cycle ahead. A port that is served this
  // cycle gets the entry behind its head, so it can be served again in the next.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [MC_TAG_W-1:0] second;
      logic                remove;
      second = list_second[port];
      remove = pop_ports[port];
      if (remove) begin
        next_ready[port] = (list_count[port] > 6'd1) && done[second];
        next_head[port] = second;
        next_write[port] = is_write[second];
        next_error[port] = error[second];
        next_dest0[port] = header[second][LINE_ADDR_W + TAG_W];
      end else begin
        next_ready[port] = (list_count[port] != 6'd0) && done[list_head[port]];
        next_head[port] = list_head[port];
        next_write[port] = is_write[list_head[port]];
        next_error[port] = error[list_head[port]];
        next_dest0[port] = header[list_head[port]][LINE_ADDR_W + TAG_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_number <= next_head;
    head_write <= next_write;
    head_error <= next_error;
  end

endmodule
