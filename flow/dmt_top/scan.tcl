source $::env(FLOW_DIR)/dmt_top/setup.tcl
load_stage floorplan

# a first placement gives the chains their order
global_placement -density $::env(PLACE_DENSITY)

if {[info exists ::env(SPARE_PITCH)]} {
  source $::env(FLOW_DIR)/common/spares.tcl
  spare_place_groups $::env(SPARE_PITCH) clk_core
}

scan_build_chains $::env(SCAN_DOMAINS) $::env(SCAN_FIRST_CHAIN) $::env(SCAN_SYNC_FIRST)
scan_buffer_enable scan_en
global_connect

save_stage stitched
