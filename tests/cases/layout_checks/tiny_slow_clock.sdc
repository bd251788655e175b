# The small block with its clock arriving at 150 ps of transition, over the clock limit (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 150 [get_ports clk]
set_input_delay 200 -clock clk [get_ports start]
set_output_delay 200 -clock clk [get_ports data_out*]
