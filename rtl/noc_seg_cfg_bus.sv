// Configuration bus arbiter, placed in the middle of the die. Write requests from
// the two edge ingresses arrive through register stages of equal length and are
// registered here again. The west request is always taken at once, and east
// requests wait in a queue, so when both edges take a write in one cycle the west
// write goes first. Every east write taken sends a done pulse back to its ingress.
module noc_seg_cfg_bus
  import noc_pkg::*;
#(
  parameter int EAST_DEPTH = 32
)
(
  input  logic                  clk,
  input  logic                  rst_n,

  // West requests
  input  logic                  west_valid,
  input  logic [LOCAL_W-1:0]    west_target,
  input  logic [CFG_ADDR_W-1:0] west_addr,
  input  logic [CFG_DATA_W-1:0] west_data,

  // East requests
  input  logic                  east_valid,
  input  logic [LOCAL_W-1:0]    east_target,
  input  logic [CFG_ADDR_W-1:0] east_addr,
  input  logic [CFG_DATA_W-1:0] east_data,
  output logic                  east_done,

  // Partitions: routers 0 to 3, then the memory partition
  output logic [4:0]            cfg_valid,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_data
);

  localparam int REQUEST_W = LOCAL_W + CFG_ADDR_W + CFG_DATA_W;
  localparam int PTR_W = $clog2(EAST_DEPTH);
  localparam int COUNT_W = $clog2(EAST_DEPTH + 1);

  // West request register
  logic                 west_held;
  logic [REQUEST_W-1:0] west_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_held <= 1'b0;
    end else begin
      west_held <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (west_valid) begin
      west_request <= {west_target, west_addr, west_data};
    end
  end

  // East request queue
  // It never overflows because every write in it still holds the credit of its
  // flit, and the east neighbour has at most EAST_DEPTH of those on its request
  // VCs.
  logic [REQUEST_W-1:0] east_requests [EAST_DEPTH];
  logic [PTR_W-1:0]     write_ptr;
  logic [PTR_W-1:0]     read_ptr;
  logic [COUNT_W-1:0]   count;
  logic                 east_take;

  assign east_take = !west_held && (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (east_valid) begin
        write_ptr <= (int'(write_ptr) == EAST_DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      if (east_take) begin
        read_ptr <= (int'(read_ptr) == EAST_DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(east_valid) - COUNT_W'(east_take);
    end
  end

  always_ff @(posedge clk) begin
    if (east_valid) begin
      east_requests[write_ptr] <= {east_target, east_addr, east_data};
    end
  end

  // Arbitration, west first
  logic [REQUEST_W-1:0] winner;
  logic [LOCAL_W-1:0]   target;
  logic [CFG_ADDR_W-1:0] addr;
  logic [CFG_DATA_W-1:0] data;

  assign winner = west_held ? west_request : east_requests[read_ptr];
  assign {target, addr, data} = winner;

  // Bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      east_done <= 1'b0;
    end else begin
      for (int partition = 0; partition < 5; partition++) begin
        cfg_valid[partition] <= (west_held || east_take) && (int'(target) == partition);
      end
      east_done <= east_take;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= addr;
    cfg_data <= data;
  end

endmodule
