# times in ps, loads in fF
# Speed grade 1100: the release's functional constraints with clk_core at
# 909 ps. What follows the core period is derived again in the
# specification (Speed grade 1100); everything else is the release's.

# functional mode: every clock mux passes its functional input
set_case_analysis 0 [get_ports scan_mode]
# functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# core clock
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# lane clocks, 322.27 MHz at +100 ppm
foreach lane {0 1 2 3} {
    create_clock -name rx_clk_$lane -period 3102 [get_ports rx_clk_$lane]
}
set_clock_uncertainty -setup 90 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk_*]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ports: driven by a small buffer of the top, loaded by one register and its wire
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl

# lanes: data valid 150 to 1200 ps after the lane clock at its pin
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk_$lane -min 150 [get_ports rx_data_${lane}*]
    set_input_delay -clock rx_clk_$lane -max 1200 [get_ports rx_data_${lane}*]
}

# Records and the register bus are registered on both sides of the boundary,
# and the top's registers are balanced to this level's within the 100 ps skew
# limit. The top keeps the release's 400 ps: skew 50, clock-to-output 60
# (inputs) or setup 25 (outputs), and 250 for its wire and buffers, rounded
# up. This level keeps 509 ps of the 909 ps period, less the 30 ps
# uncertainty. Hold across the boundary is closed at the top, whose timing
# views of this level carry its own arcs, so the minimum delays are 0.
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {rec_ready cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {rec_valid rec_data* cfg_ack cfg_rdata*}]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 400 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 400 $core_outputs

# Scan pins carry nothing in this mode. Each is timed as a quiet pin on the
# clock of its chain (chains 0 to 3 are lanes 0 to 3, chains 4 to 7 are on
# the core clock). The budget outside is what the top spends: 100 ps at its
# own pins, then its buffers and wires, which took up to 255 ps to a scan
# input and 267 ps from a scan output in release 1.2's top, rounded up to
# 300 ps. The release's 500 ps is not reachable at this period: the inputs
# keep the three hold delay cells that shift mode needs at the fast corner.
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 4 ? "rx_clk_$chain" : "clk_core"}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -max 400 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -max 400 [get_ports "scan_out\[$chain\]"]
}
# The tester holds the scan clock low outside shift mode. Without this the
# unselected input of each clock mux is timed as a gating check against the
# functional clock it never meets.
set_case_analysis 0 [get_ports scan_clk]

# Gray pointers change one bit per step, so only their delay and skew matter.
# The write pointer crosses to the core within 800 ps.
set_max_delay 800 -ignore_clock_latency -from [get_cells *u_buffer.wr_gray_q*] -to [get_pins *u_wr_gray_sync.meta_q*/D]
set_false_path -hold -from [get_cells *u_buffer.wr_gray_q*] -to [get_pins *u_wr_gray_sync.meta_q*/D]
# The read pointer crosses back to its lane within 800 ps.
set_max_delay 800 -ignore_clock_latency -from [get_cells *u_buffer.rd_gray_q*] -to [get_pins *u_rd_gray_sync.meta_q*/D]
set_false_path -hold -from [get_cells *u_buffer.rd_gray_q*] -to [get_pins *u_rd_gray_sync.meta_q*/D]

# Buffer storage is read at least two core cycles after the pointer that
# covers it has crossed, and an entry is written no later than the lane edge
# that advances that pointer, so the entry has two core periods (1818 ps)
# from that edge. The release's 1000 ps stays well inside them.
set_max_delay 1000 -ignore_clock_latency -from [get_cells *u_buffer.gen_entry*.mem_q*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells *u_buffer.gen_entry*.mem_q*] -to [get_clocks clk_core]

# Lane status (reset done, block lock, error toggle) crosses as levels through
# two-stage synchronizers. One core period bounds the added latency.
set lane_status [get_pins {*u_ready_sync.meta_q*/D *u_lock_sync.meta_q*/D *u_error_sync.meta_q*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks rx_clk_*] -to $lane_status
set_false_path -hold -from [get_clocks rx_clk_*] -to $lane_status

# Reset synchronizers are cleared without a clock and released through two
# stages, so only their clear inputs need a bound. One core period keeps the
# release of every domain within a cycle of its cause.
set reset_clears [get_pins {*reset_sync.meta_q*/RESET* *reset_sync.sync_q*/RESET*}]
set_max_delay 909 -ignore_clock_latency -to $reset_clears
set_false_path -hold -to $reset_clears
