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

# ports: driven and loaded as in functional mode
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl

# The tester holds every functional input and clock still while it shifts,
# resets released, so only the chains' own pins are timed. Functional D inputs are
# deselected by scan_en in any case.
set_case_analysis 0 [get_ports {clk_core rx_clk_*}]
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n_*}]
set_case_analysis 0 [get_ports {rx_data_* rec_ready cfg_valid cfg_write cfg_addr* cfg_wdata*}]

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
# deselected by scan_en, and the reset synchronizers' outputs are overridden
# by scan_mode, so neither path is ever captured.
set pointer_syncs [get_pins {*u_wr_gray_sync.meta_q*/D *u_rd_gray_sync.meta_q*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_cells {*u_buffer.wr_gray_q* *u_buffer.rd_gray_q*}] -to $pointer_syncs
set_false_path -hold -from [get_cells {*u_buffer.wr_gray_q* *u_buffer.rd_gray_q*}] -to $pointer_syncs
# lane status synchronizers
set lane_status [get_pins {*u_ready_sync.meta_q*/D *u_lock_sync.meta_q*/D *u_error_sync.meta_q*/D}]
set_max_delay 1000 -ignore_clock_latency -to $lane_status
set_false_path -hold -to $lane_status
# The two hold drops above rest on scan_en being held high in this mode.
# The scan shift simulation (make check-scan) holds scan_en high and
# compares scan_out with scan_in delayed by each chain's length, which
# counts every flop on the partition's chains, these synchronizers included,
# so each is seen to load its scan input and never D.
# reset synchronizer clears
set reset_clears [get_pins {*reset_sync.meta_q*/RESET* *reset_sync.sync_q*/RESET*}]
set_max_delay 1000 -ignore_clock_latency -to $reset_clears
set_false_path -hold -to $reset_clears
# That drop is proved by the structure. A reset synchronizer's output is
# scan_mode | sync_q, held at 1 here by the case analysis on scan_mode, so
# whatever state a clear leaves in the synchronizer, which is on no chain,
# reaches no other flop and no port.
