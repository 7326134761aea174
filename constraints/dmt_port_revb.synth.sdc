# synthesis of revision B only, read after the functional constraints

# Synthesis leaves an enable as a multiplexer where the register's clock
# passes logic, and every clock here passes its scan clock mux. The clocks are
# defined again at the muxes' outputs, under the same names and periods, so
# that enables are timed and become clock gates. Layout and sign-off keep the
# clocks at the ports.
create_clock -name clk_core -period 1000 [get_nets core_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk_$lane -period 3102 [get_nets "gen_lane\[$lane\].rx_clk"]
}
set_clock_uncertainty -setup 90 [get_clocks rx_clk_*]
