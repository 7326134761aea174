source $::env(FLOW_DIR)/dmt_port/setup.tcl
set ::clock_tree_built 1
load_stage final $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Late arrival of scan_clk at the flops, counted from the partition's pin
# without its driver.
# The top balances each partition's scan_clk pin with it, since the view
# carries no clock path for a clock that only shift mode has.
set loads [get_pins -of_objects [get_nets -of_objects [get_ports scan_clk]] -filter "direction == input"]
set origin [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
set arrivals {}
foreach pin [all_registers -clock scan_clk -clock_pins] {
  if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $origin}]
  }
}
if {[llength $arrivals] == 0} {
  error "no flop is clocked by scan_clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set stream [open $::env(RESULTS_DIR)/views/dmt_port_$::env(CORNER).scan_latency w]
puts $stream [format "scan_clk flops %d min %.1f mean %.1f max %.1f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
close $stream
puts [format "views: scan_clk reaches %d flops at %.1f ps on average" [llength $arrivals] $mean]
