source $::env(FLOW_DIR)/dmt_port/setup.tcl
load_stage placed $::env(VIEW_SDC)
estimate_parasitics -placement

set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -library_name dmt_port_$::env(CORNER) $views/dmt_port_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dmt_port.lef
}
