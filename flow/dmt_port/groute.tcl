source $::env(FLOW_DIR)/dmt_port/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
set ::clock_tree_built 1
load_stage clocked
set_propagated_clock [all_clocks]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -congestion_report_file $::env(RESULTS_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing routed_globally

# repair on the global routes, which are then updated where cells changed
global_route -start_incremental
repair_design

# The mode pins hold the mux selects and the scan clock constant, so the
# timer gives their nets no slew and repair passes them by, though they now
# reach every clock pin. They are repaired with the case analysis lifted,
# and the constraints are then read again.
unset_case_analysis [get_ports $::env(MODE_PORTS)]
repair_design -slew_margin $::env(MODE_SLEW_MARGIN)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_stage_setup
repair_stage_hold
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

save_stage grouted
estimate_parasitics -global_routing
report_stage_timing grouted
