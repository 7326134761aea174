create_clock -name clk_core -period 1000 [get_ports clk_core]
set_input_delay -clock clk_core 400 [get_ports a]
set_false_path -hold -to [get_pins capture/D]
