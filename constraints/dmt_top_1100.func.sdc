# times in ps, loads in fF
# Speed grade 1100: the release's functional constraints with clk_core at
# 909 ps. The port budgets stay as the specification gives them in ns; what
# follows the core period is derived again in the specification (Speed
# grade 1100); everything else is the release's.

# functional mode: every clock mux passes its functional input
set_case_analysis 0 [get_ports scan_mode]
# functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# core clock
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# lane clocks, 322.27 MHz at +100 ppm; they clock only the partitions
for {set lane 0} {$lane < 16} {incr lane} {
    create_clock -name rx_clk_$lane -period 3102 [get_ports rx_clk_$lane]
}
set_clock_uncertainty -setup 90 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk_*]

# register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# ports: driven by a small buffer outside, loaded by one register and its wire
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl

# south: lane data valid 150 to 1200 ps after the lane clock at its pin
for {set lane 0} {$lane < 16} {incr lane} {
    set_input_delay -clock rx_clk_$lane -min 150 [get_ports rx_data_${lane}\[*\]]
    set_input_delay -clock rx_clk_$lane -max 1200 [get_ports rx_data_${lane}\[*\]]
}

# north: result stream to the export block, which has the same clock latency
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_input_delay {*}$core_outside -max 400 [get_ports res_ready]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -max 450 [get_ports {res_valid res_data*}]

# west: register port
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_outside -min 0 $register_inputs
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_output_delay {*}$register_outside -min 0 $register_outputs
set_output_delay {*}$register_outside -max 4000 $register_outputs

# Scan pins carry nothing in this mode: the tester holds them steady while
# scan_en is low. Each is timed as a quiet pin on the clock of its chain, with
# 100 ps for the source outside, so that every endpoint is constrained while
# the chain inputs keep the delay cells that hold time needs in shift mode.
# Bits 8P to 8P+7 are the chains of u_portP (its lanes, then its core clock),
# bits 32 to 35 the top's core clock and bit 36 the register clock.
for {set chain 0} {$chain < 37} {incr chain} {
    if {$chain < 32 && $chain % 8 < 4} {
        set clock rx_clk_[expr {$chain / 8 * 4 + $chain % 8}]
    } elseif {$chain < 36} {
        set clock clk_core
    } else {
        set clock reg_clk
    }
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -max 100 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -max 100 [get_ports "scan_out\[$chain\]"]
}
# The tester holds the scan clock low outside shift mode. Without this the
# unselected input of each clock mux is timed as a gating check against the
# functional clock it never meets.
set_case_analysis 0 [get_ports scan_clk]

# Register handshake: request and done cross as levels through two-stage
# synchronizers. One core period bounds the added latency.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins *u_request_sync.meta_q*/D]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins *u_request_sync.meta_q*/D]
# done returns to the register side the same way
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins *u_done_sync.meta_q*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins *u_done_sync.meta_q*/D]

# The held request is loaded with request_q and read by the core side two core
# edges after the request reaches the synchronizer, so one core period is safe.
set_max_delay 909 -ignore_clock_latency -from [get_cells *u_reg_port.hold_*_q*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells *u_reg_port.hold_*_q*] -to [get_clocks clk_core]

# Read data is loaded with done_q and read on the register side two register
# edges after done reaches its synchronizer, so one core period is safe.
set_max_delay 909 -ignore_clock_latency -from [get_cells *u_reg_port.rdata_q*] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells *u_reg_port.rdata_q*] -to [get_clocks reg_clk]

# Reset synchronizers are cleared without a clock and released through two
# stages, so only their clear inputs need a bound. One core period keeps the
# release of every domain within a cycle of its cause.
set reset_clears [get_pins {*reset_sync.meta_q*/RESET* *reset_sync.sync_q*/RESET*}]
set_max_delay 909 -ignore_clock_latency -to $reset_clears
set_false_path -hold -to $reset_clears

# Resets pass to the partitions, each of which bounds the path from its pin to
# its own reset synchronizers. One core period is given to the top's wire.
set partition_resets [get_pins {u_port*/core_rst_n u_port*/rx_rst_n_*}]
set_max_delay 909 -ignore_clock_latency -to $partition_resets
set_false_path -hold -to $partition_resets
# The resets carry a zero input delay on the core clock only so that the
# partitions' reset pins count as constrained endpoints; the bound above is
# what limits these paths, and the partitions synchronize them.
set_input_delay 0 -clock clk_core [get_ports {core_rst_n rx_rst_n_*}]
