create_clock -name clk_core -period 1000 [get_ports clk_core]
set_input_delay -clock clk_core -min 40 [get_ports din]
set_input_delay -clock clk_core -max 0 [get_ports din]
set_output_delay -clock clk_core 0 [get_ports dout]
