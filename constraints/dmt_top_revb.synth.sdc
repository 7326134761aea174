# synthesis of revision B only, read after the functional constraints

# Synthesis leaves an enable as a multiplexer where the register's clock
# passes logic, and both clocks here pass a scan clock mux. The clocks are
# defined again at the muxes' outputs, under the same names and periods, so
# that enables are timed and become clock gates. Layout and sign-off keep the
# clocks at the ports.
create_clock -name clk_core -period 1000 [get_nets core_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]

create_clock -name reg_clk -period 10000 [get_nets register_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
