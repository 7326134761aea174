source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan.tcl
read_cell_liberty $::env(CORNER)
