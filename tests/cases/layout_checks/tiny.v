// Small block for the power and IR checks' bad inputs: one register file and a
// four-bit counter on a free-running clock, with no clock gate
module tiny (clk, start, data_out);
  input clk;
  input start;
  output [3:0] data_out;
  wire [3:0] count;
  wire [3:0] count_n;
  wire [3:0] next;
  wire [3:0] read_data;
  wire [59:0] unused;
  DFFHQNx1_ASAP7_75t_R \u_core.count_q[0]$_DFF_P_  (.CLK(clk), .D(next[0]), .QN(count_n[0]));
  INVx1_ASAP7_75t_R u_inv_0 (.A(count_n[0]), .Y(count[0]));
  DFFHQNx1_ASAP7_75t_R \u_core.count_q[1]$_DFF_P_  (.CLK(clk), .D(next[1]), .QN(count_n[1]));
  INVx1_ASAP7_75t_R u_inv_1 (.A(count_n[1]), .Y(count[1]));
  DFFHQNx1_ASAP7_75t_R \u_core.count_q[2]$_DFF_P_  (.CLK(clk), .D(next[2]), .QN(count_n[2]));
  INVx1_ASAP7_75t_R u_inv_2 (.A(count_n[2]), .Y(count[2]));
  DFFHQNx1_ASAP7_75t_R \u_core.count_q[3]$_DFF_P_  (.CLK(clk), .D(next[3]), .QN(count_n[3]));
  INVx1_ASAP7_75t_R u_inv_3 (.A(count_n[3]), .Y(count[3]));
  XOR2xp5_ASAP7_75t_R u_next_0 (.A(count[0]), .B(start), .Y(next[0]));
  XOR2xp5_ASAP7_75t_R u_next_1 (.A(count[1]), .B(count[0]), .Y(next[1]));
  XOR2xp5_ASAP7_75t_R u_next_2 (.A(count[2]), .B(count[1]), .Y(next[2]));
  XOR2xp5_ASAP7_75t_R u_next_3 (.A(count[3]), .B(count[2]), .Y(next[3]));
  fakeregfile_64x64 u_ram (
    .wclk(clk),
    .rclk(clk),
    .wen_in(start),
    .ren_in(start),
    .waddr_in({count[1:0], count}),
    .raddr_in({count, count[1:0]}),
    .wdata_in({count, count, count, count, count, count, count, count, count, count, count, count, count, count, count, count}),
    .rdata_out({read_data, unused})
  );
  BUFx2_ASAP7_75t_R u_out_0 (.A(read_data[0]), .Y(data_out[0]));
  BUFx2_ASAP7_75t_R u_out_1 (.A(read_data[1]), .Y(data_out[1]));
  BUFx2_ASAP7_75t_R u_out_2 (.A(read_data[2]), .Y(data_out[2]));
  BUFx2_ASAP7_75t_R u_out_3 (.A(read_data[3]), .Y(data_out[3]));
endmodule
