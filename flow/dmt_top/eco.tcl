source $::env(FLOW_DIR)/dmt_top/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/macro_clocks.tcl
source $::env(FLOW_DIR)/common/eco.tcl
set ::clock_tree_built 1
load_stage balanced
set_propagated_clock [all_clocks]

# timing of the routed wires at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/routed.spef
foreach scene [scene_names] {
  read_spef -corner $scene $::env(RESULTS_DIR)/routed.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing eco_before

# Paths that the extracted wires still fail are repaired in place. Only new,
# resized and moved cells are legalized, and only their nets are routed again.
set before [layout_state]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}[setup_repair_options]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[hold_repair_options]
detailed_placement
unroute_touched_nets $before
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_placement -verbose
global_connect

save_stage eco
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco.spef
foreach scene [scene_names] {
  read_spef -corner $scene $::env(RESULTS_DIR)/eco.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing eco
