// Bad input for the two-clock FIFO check: five entries pass, then the write side alone is
// reset while the read side keeps reading, so the read side takes old slots again
module noc_cdc_fifo_split_reset_tb;
  import noc_model_pkg::*;

  logic       wclk = 1'b0;
  logic       rclk = 1'b0;
  logic       wrst_n = 1'b0;
  logic       rrst_n = 1'b0;
  logic       w_valid = 1'b0;
  logic [7:0] w_data = '0;
  logic       w_ready;
  logic       r_valid;
  logic [7:0] r_data;
  logic       r_ready = 1'b1;

  always #0.5 wclk = ~wclk;
  always #0.625 rclk = ~rclk;

  noc_cdc_fifo #(
    .WIDTH  (8),
    .ADDR_W (2)
  ) dut (.*);

  initial begin
    repeat (4) @(negedge rclk);
    rrst_n = 1'b1;
    @(negedge wclk) wrst_n = 1'b1;
    for (int n = 0; n < 5; n++) begin
      @(negedge wclk);
      w_valid = 1'b1;
      w_data = 8'(n);
      @(negedge wclk) w_valid = 1'b0;
    end
    repeat (20) @(posedge rclk);
    @(negedge wclk) wrst_n = 1'b0;
    repeat (10) @(posedge wclk);
    @(negedge wclk) wrst_n = 1'b1;
    repeat (20) @(posedge rclk);
    if (errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors());
    end
    $finish;
  end

endmodule
