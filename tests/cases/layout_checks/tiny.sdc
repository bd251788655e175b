# Small block of the power and IR checks' bad inputs, at 1 GHz (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 200 -clock clk [get_ports start]
set_output_delay 200 -clock clk [get_ports data_out*]
