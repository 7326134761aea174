source $::env(FLOW_DIR)/dmt_port/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
load_stage placed

# clock muxes at their clock pins
foreach port $::env(CLOCK_PORTS) {
  place_at_clock_pin $port $::env(CLOCK_VT)
}
swap_clock_gates $::env(CLOCK_GATE_CELL)
detailed_placement

# Clock wires are estimated at the resistance of M5, where the trunks will
# run, in place of the platform's average of 51 ohm/um.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

unset_dont_use $::env(CTS_BUFFERS)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  {*}[sink_buffer_options]
report_cts -out_file $::env(RESULTS_DIR)/reports/cts.rpt
foreach port $::env(CLOCK_PORTS) {
  trim_port_buffers $port
}

# port budgets follow the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan links between flops of one leaf need no hold buffers. Revision B
# orders each chain by leaf; the release kept the order by location.
if {[info exists ::env(SCAN_REORDER_BY_LEAF)]} {
  set chains {}
  for {set chain 0} {$chain < [llength $::env(SCAN_DOMAINS)]} {incr chain} {
    lappend chains $chain
  }
  scan_reorder_by_leaf $chains $::env(SCAN_SYNC_FIRST)
}
report_stage_timing clock_built

# repair at both corners
repair_design
repair_stage_setup
repair_stage_hold
detailed_placement
check_placement -verbose
global_connect

save_stage clocked
estimate_parasitics -placement
report_stage_timing clocked
