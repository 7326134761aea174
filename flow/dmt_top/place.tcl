source $::env(FLOW_DIR)/dmt_top/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/pins.tcl
load_stage stitched
check_constraints

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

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
