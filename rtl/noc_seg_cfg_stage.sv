// One register stage on the configuration path, requests forward and done pulses back
module noc_seg_cfg_stage #(
  parameter int VALID_W = 1,
  parameter int DATA_W = 8,
  parameter bit RETURN_DONE = 1'b0
)
(
  input  logic               clk,
  input  logic               rst_n,

  // From the sender
  input  logic [VALID_W-1:0] in_valid,
  input  logic [DATA_W-1:0]  in_data,
  output logic               in_done,

  // To the receiver
  output logic [VALID_W-1:0] out_valid,
  output logic [DATA_W-1:0]  out_data,
  input  logic               out_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // The data is read only with a valid, so it loads every cycle
  always_ff @(posedge clk) begin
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

  end else begin : g_no_done

    assign in_done = 1'b0;

  end

endmodule
