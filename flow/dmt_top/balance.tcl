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

# Delay cells go in one by one ahead of the given pins, all on one net, and
# the chain stops at the stage whose measure comes nearest to the target.
proc delay_until {name iterms measure target} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_CLOCK_DELAY_CELL)]
  set width [$master getWidth]
  lassign [iterm_center [lindex $iterms 0]] x y
  set start [eval $measure]
  set arrival $start
  set count 0
  while {1} {
    set cell [odb::dbInst_create $block $master scan_clk_delay_${name}_$count]
    set net [odb::dbNet_create $block scan_clk_delayed_${name}_$count]
    $net setSigType CLOCK
    [$cell findITerm A] connect [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$cell findITerm Y] connect $net
    $cell setLocation [expr {$x - $width * ($count + 1)}] $y
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    set later [eval $measure]
    incr count
    if {$later >= $target} {
      if {$later - $target > $target - $arrival} {
        set driver [[$cell findITerm A] getNet]
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $driver
        }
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
  puts [format "balance: %s from %.1f ps to %.1f ps behind %d cells" $name $start $arrival $count]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmt_port"} {
    continue
  }
  set name [$inst getName]
  delay_until $name [list [$inst findITerm scan_clk]] [list get_property [get_pins $name/scan_clk] arrival_max_rise] $target
}

# The top's flops are grouped by the clock mux at the root of their tree,
# found through the tree's buffers and clock gates. In shift mode the
# register port's short reg_clk tree would clock its flops well ahead of the
# core's, and its outputs would change before the tester's strobe, so the
# scan input of each smaller group's mux is delayed until the group's flops
# arrive with the largest group's on average.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $inst
    }
  }
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set groups [dict create]
foreach pin [all_registers -clock scan_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]] || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
    continue
  }
  set root [clock_root [[$block findInst [get_full_name $cell]] findITerm CLK]]
  if {$root eq "NULL"} {
    error "balance: no clock root for [get_full_name $pin]"
  }
  dict lappend groups [$root getName] $pin
}
set largest ""
dict for {root pins} $groups {
  if {$largest eq "" || [llength $pins] > [llength [dict get $groups $largest]]} {
    set largest $root
  }
}
set core_arrival [mean_arrival [dict get $groups $largest]]
dict for {root pins} $groups {
  puts [format "balance: %d flops under %s at %.1f ps on average" [llength $pins] $root [mean_arrival $pins]]
  if {$root eq $largest} {
    continue
  }
  set scan_pins {}
  foreach iterm [[$block findInst $root] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clocks [get_property [get_pins $root/[[$iterm getMTerm] getName]] clocks]
    if {[lsearch -exact [lmap clock $clocks { get_name $clock }] scan_clk] >= 0} {
      lappend scan_pins $iterm
    }
  }
  if {[llength $scan_pins] == 0 || [llength [lsort -unique [lmap iterm $scan_pins { [$iterm getNet] getName }]]] != 1} {
    error "balance: the scan clock of $root does not come in on one net"
  }
  delay_until [regsub -all {[^A-Za-z0-9]} $root _] $scan_pins [list mean_arrival $pins] $core_arrival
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
