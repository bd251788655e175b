// One register stage on the configuration path, requests forward and done pulses back
module noc_seg_cfg_stage #(
  parameter int VALID_W = 1,
  parameter int DATA_W = 8,
  parameter bit RETURN_DONE = 1'b0
)
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // From the sender
  input  logic [VALID_W-1:0] in_valid,
  input  logic [DATA_W-1:0]  in_data,
  output logic               in_done,

  // To the receiver
  output logic [VALID_W-1:0] out_valid,
  output logic [DATA_W-1:0]  out_data,
  input  logic               out_done,

  // A register may change this cycle
  output logic               active
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // The data is read only with a valid, so it loads only with one
  logic data_clk;

  noc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

  if (RETURN_DONE) begin : g_done

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_done <= 1'b0;
      end else begin
        in_done <= out_done;
      end
    end

    assign active = !rst_n || (in_valid != '0) || (out_valid != '0) || out_done || in_done;

  end else begin : g_no_done

    assign in_done = 1'b0;
    assign active = !rst_n || (in_valid != '0) || (out_valid != '0);

  end

endmodule
