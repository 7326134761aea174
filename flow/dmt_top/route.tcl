source $::env(FLOW_DIR)/dmt_top/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/macro_clocks.tcl
set ::clock_tree_built 1
load_stage grouted
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(RESULTS_DIR)/reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# the kit has no antenna rules, so this only confirms that none are broken
check_antennas -report_file $::env(RESULTS_DIR)/reports/antenna.rpt

save_stage routed
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing routed
report_clock_arrivals routed clk_core
