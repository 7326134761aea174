source $::env(FLOW_DIR)/dmt_top/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/macro_clocks.tcl
source $::env(FLOW_DIR)/common/eco.tcl
set ::clock_tree_built 1
load_stage routed $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# In shift mode each partition clocks its flops from its own scan_clk pin,
# while the top's flops get scan_clk through the clock muxes and the top's
# tree. Each pin is delayed until the partition's flops, at the latency that
# the partition's own layout gives, arrive with the top's flops on average.
set stream [open $::env(PORT_VIEWS)/dmt_port_SS.scan_latency]
set line [gets $stream]
close $stream
if {![regexp {mean ([0-9.]+)} $line -> partition_latency]} {
  error "balance: no mean latency in dmt_port_SS.scan_latency"
}
set top_arrival [register_arrival scan_clk]
set target [expr {$top_arrival - $partition_latency}]
puts [format "balance: top flops at %.1f ps, partitions add %.1f ps, pins wanted at %.1f ps" \
  $top_arrival $partition_latency $target]

set before [layout_state]
global_route -start_incremental

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(SCAN_CLOCK_DELAY_CELL)]
set delay_width [$delay_master getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmt_port"} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/scan_clk]
  set iterm [$inst findITerm scan_clk]
  lassign [iterm_center $iterm] x y
  set start [get_property $pin arrival_max_rise]
  set arrival $start
  set count 0
  while {1} {
    set cell [odb::dbInst_create $block $delay_master scan_clk_delay_${name}_$count]
    set net [odb::dbNet_create $block scan_clk_delayed_${name}_$count]
    $net setSigType CLOCK
    [$cell findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$cell findITerm Y] connect $net
    $cell setLocation [expr {$x - $delay_width * ($count + 1)}] $y
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    set later [get_property $pin arrival_max_rise]
    incr count
    # stop at the stage that comes nearest to the target
    if {$later >= $target} {
      if {$later - $target > $target - $arrival} {
        set driver [[[$cell findITerm A] getNet] getName]
        $iterm disconnect
        $iterm connect [$block findNet $driver]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        incr count -1
      } else {
        set arrival $later
      }
      break
    }
    set arrival $later
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    [$block findNet scan_clk_delayed_${name}_$stage] setDoNotTouch 1
    [$block findInst scan_clk_delay_${name}_$stage] setDoNotTouch 1
  }
  puts [format "balance: %s/scan_clk from %.1f ps to %.1f ps behind %d cells" $name $start $arrival $count]
}

detailed_placement
unroute_touched_nets $before
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/reports/balance_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_placement -verbose
global_connect
save_stage balanced

foreach inst [get_cells -filter "ref_name == dmt_port"] {
  puts [format "balance: %s/scan_clk at %.1f ps" [get_name $inst] \
    [get_property [get_pins [get_name $inst]/scan_clk] arrival_max_rise]]
}
