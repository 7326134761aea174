# One level's setup endpoints at one corner from its netlist, parasitics and
# functional constraints, with its blocks by their timing views.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LEVEL_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LEVEL_NETLIST)
link_design $::env(LEVEL_TOP)
read_spef $::env(LEVEL_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(LEVEL_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_SPEF)
report_worst_slack -max
source [file dirname [info script]]/endpoints.tcl
write_endpoints $::env(ENDPOINTS_FILE)
