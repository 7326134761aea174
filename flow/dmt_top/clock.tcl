source $::env(FLOW_DIR)/dmt_top/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
source $::env(FLOW_DIR)/common/macro_clocks.tcl
load_stage placed

# clock muxes at their clock pins
foreach port $::env(CLOCK_PORTS) {
  place_at_clock_pin $port $::env(CLOCK_VT)
}
swap_clock_gates $::env(CLOCK_GATE_CELL)
detailed_placement

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers that feed them. They are taken off the clock and
# hung on the register tree once it is built.
set sram_clock_pins [detach_clock_pins $::env(SRAM_MASTER) $::env(SRAM_CLOCK_PIN)]

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

unset_dont_use $::env(CTS_BUFFERS)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  {*}[sink_buffer_options]
report_cts -out_file $::env(RESULTS_DIR)/reports/cts.rpt

# Each lane clock runs straight up into the partition pin above its port, so
# the buffer that the tree builder puts on it, in the nearest free row far
# above the partition, is taken out.
set removed 0
foreach port [get_ports rx_clk_*] {
  incr removed [remove_port_buffers [get_name $port]]
}
puts "clock: $removed buffers taken off the lane clocks"

# Port budgets follow the mean arrival of the built tree, which the
# constraints measure when they are read, so they are read once the wires
# have parasitics. They are read again wherever the parasitics change.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SRAMs are clocked with the registers that feed them, on average
hang_clock_pins $sram_clock_pins $::env(CTS_ROOT_BUFFER) sram_clock clk_core

set chains {}
for {set chain 0} {$chain < [llength $::env(SCAN_DOMAINS)]} {incr chain} {
  lappend chains [expr {$::env(SCAN_FIRST_CHAIN) + $chain}]
}
scan_reorder_by_leaf $chains $::env(SCAN_SYNC_FIRST)
report_stage_timing clock_built
report_clock_arrivals clock_built clk_core

# repair at both corners
repair_design
repair_stage_setup
repair_stage_hold
detailed_placement
check_placement -verbose
global_connect

save_stage clocked
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing clocked
report_clock_arrivals clocked clk_core
