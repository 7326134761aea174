source $::env(FLOW_DIR)/dmt_top/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/macro_clocks.tcl
source $::env(FLOW_DIR)/dmt_top_eco1/report.tcl
set ::clock_tree_built 1
load_stage repaired
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# database and DEF go out before extraction, which drops the router's patches
save_stage final
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/final.v

# the kit has one set of extraction rules, read into each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach scene [scene_names] {
  read_spef -corner $scene $::env(RESULTS_DIR)/final.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing final
report_enable_paths final
report_scan_chains final
report_clock_arrivals final clk_core
