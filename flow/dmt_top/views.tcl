source $::env(FLOW_DIR)/dmt_top/setup.tcl
set ::clock_tree_built 1
load_stage final $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -library_name dmt_top_$::env(CORNER) $views/dmt_top_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dmt_top.lef
}
