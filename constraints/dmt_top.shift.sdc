# times in ps, loads in fF

# shift mode: every clock mux passes scan_clk and resets are held released
set_case_analysis 1 [get_ports scan_mode]
# shift mode: every flop loads its scan input and clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# ports: driven and loaded as in functional mode
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl

# The tester holds every functional input and clock still while it shifts,
# resets released, so only the chains' own pins are timed. Functional D inputs are
# deselected by scan_en in any case.
set_case_analysis 0 [get_ports {clk_core reg_clk rx_clk_*}]
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n rx_rst_n_*}]
set_case_analysis 0 [get_ports {rx_data_* res_ready reg_req reg_write reg_addr* reg_wdata*}]

# The tester drives and strobes the scan pins on scan_clk, with a fifth of
# the period on each side of the chip's pins. The functional clocks are held
# and reach no flop through the muxes.
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_input_delay {*}$scan_outside -max 2000 $tester_inputs
set_output_delay {*}$scan_outside -min 0 [all_outputs]
set_output_delay {*}$scan_outside -max 2000 [all_outputs]

# Crossings of the functional domains are bounded as in the functional mode
# and carry no hold check. In shift mode the synchronizers' D inputs are
# deselected by scan_en, so the path is never captured. The resets are held
# released here, so their clears carry no path at this level.
set handshake_syncs [get_pins {*u_request_sync.meta_q*/D *u_done_sync.meta_q*/D}]
set_max_delay 1000 -ignore_clock_latency -to $handshake_syncs
set_false_path -hold -to $handshake_syncs
# The held request fields are loaded on the register side and read into the
# core side's access registers. Both sides run on scan_clk here, through
# trees of different depth, and the access registers load their scan inputs,
# never D, so these paths keep no hold check in this mode.
set_false_path -hold -from [get_cells *u_reg_port.hold_*_q*] -to [get_pins *u_reg_port.access_*_q*/D]
# Read data goes back the same way, from the core side's read data into the
# register side's output registers.
set_false_path -hold -from [get_cells *u_reg_port.rdata_q*] -to [get_pins *u_reg_port.reg_rdata_q*/D]
# The three hold drops above rest on scan_en being held high in this mode.
# The scan shift simulation (make check-scan) holds scan_en high, shifts a
# pattern through each of the top's five chains and compares scan_out with
# scan_in delayed by the chain's length. That length counts every flop on
# the chain, the handshake synchronizers and the register port's hold,
# access, rdata and reg_rdata registers included, so each is seen to load
# its scan input and never D.
