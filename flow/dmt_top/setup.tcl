source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan.tcl
read_cell_liberty $::env(CORNER)
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
read_liberty $::env(PORT_VIEWS)/dmt_port_$::env(CORNER).lib
