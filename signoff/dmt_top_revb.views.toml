[[macro]]
name = "dmt_port"
lef = "$build/flow/dmt_port_revb/views/dmt_port.lef"
gds = "$build/flow/dmt_port_revb/final.gds"
lib = { slow = "$build/flow/dmt_port_revb/views/dmt_port_SS.lib", typical = "$build/flow/dmt_port_revb/views/dmt_port_TT.lib", fast = "$build/flow/dmt_port_revb/views/dmt_port_FF.lib" }
report = "$port_report"
