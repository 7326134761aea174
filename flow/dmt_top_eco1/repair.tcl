source $::env(FLOW_DIR)/dmt_top/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/macro_clocks.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/dmt_top_eco1/report.tcl
set ::clock_tree_built 1
load_stage edited
set_propagated_clock [all_clocks]
foreach scene [scene_names] {
  read_spef -corner $scene $::env(RESULTS_DIR)/edited.spef
}

# Only endpoints below the margins are repaired, which after the release's
# own repair are the new and touched paths. The cells of the release stay
# where they are.
set block [ord::get_db_block]
set before [layout_state]
set release_cells {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] && ![string match *port_enable_q* [$inst getName]]} {
    lappend release_cells [$inst getName]
  }
}
set_dont_touch [get_cells $release_cells]
global_route -start_incremental

# The repair also pads endpoints that meet hold narrowly (2,049 buffers when
# it was run on a clean edit), so it runs only where a margin is missed.
set setup_worst 1e9
set hold_worst 1e9
foreach scene [scene_names] {
  set setup_worst [expr {min($setup_worst, [worst_slack -max -scene $scene])}]
  set hold_worst [expr {min($hold_worst, [worst_slack -min -scene $scene])}]
}
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps before repair" $setup_worst $hold_worst]
if {$setup_worst < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
if {$hold_worst < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
unset_dont_touch [get_cells $release_cells]
set held {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists [lindex $before 0] [$inst getName]]} {
    lappend added [$inst getName]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "eco: repair added [llength $added] cells"
if {[unroute_touched_nets $before] > 0} {
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/reports/eco1_repair_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
} else {
  global_route -end_incremental
}
check_placement -verbose
global_connect
save_stage repaired

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/repaired.spef
foreach scene [scene_names] {
  read_spef -corner $scene $::env(RESULTS_DIR)/repaired.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing eco1_repaired
report_enable_paths repaired
