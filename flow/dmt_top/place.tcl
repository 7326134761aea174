source $::env(FLOW_DIR)/dmt_top/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/pins.tcl
load_stage stitched
check_constraints

# Timing-driven placement buffers and sizes as it goes. Revision B keeps
# none of that, so that only the repair below and the later timing repair
# add buffers, for a limit or a failing path.
set repair_options {}
if {[info exists ::env(PLACE_KEEP_REPAIR)]} {
  set repair_options [list -keep_resize_below_overflow $::env(PLACE_KEEP_REPAIR)]
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) {*}$repair_options

if {[info exists ::env(SPARE_PITCH)]} {
  source $::env(FLOW_DIR)/common/spares.tcl
  spare_rejoin_domains clk_core $::env(SCAN_SYNC_FIRST)
}

# every port but the clocks gets a buffer at its pin
buffer_ports_at_pins $::env(PORT_BUFFER) $::env(PORT_BUFFER_SKIP)

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_macros
check_supplies

save_stage placed
write_def $::env(RESULTS_DIR)/placed.def

source $::env(FLOW_DIR)/common/report.tcl
