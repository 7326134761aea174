source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan.tcl
read_cell_liberty $::env(CORNER)

# The SRAM has a typical view only, read at every corner and derated by the
# constraints.
foreach corner $::env(CORNER) {
  set scene {}
  if {[llength $::env(CORNER)] > 1} {
    set scene [list -corner $corner]
  }
  read_liberty {*}$scene $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
  read_liberty {*}$scene $::env(PORT_VIEWS)/dmt_port_$corner.lib
}
