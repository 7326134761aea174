source $::env(FLOW_DIR)/dmt_top/setup.tcl
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/macro_clocks.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/dmt_top_eco1/edits.tcl
source $::env(FLOW_DIR)/dmt_top_eco1/report.tcl
set ::clock_tree_built 1

# release 1.1's final top with its extracted wires
read_db $::env(START_DB)
read_sdc $::env(SDC_FILE)
set_platform_rc
set_propagated_clock [all_clocks]
foreach scene [scene_names] {
  read_spef -corner $scene $::env(START_SPEF)
}
report_stage_timing eco1_before
report_enable_paths before
report_scan_chains before

set block [ord::get_db_block]
set before [layout_state]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
set ::eco_new_cells {}

# fill gives way to the new cells and is placed again afterwards
remove_fillers

# core-side access to word 0x040 (bits 11 to 2 of the address are 0x010),
# decoded beside the register port's access flops. A write needs the top
# strobe, as the other top registers do. The read data register loads the
# top's read multiplexer in state TOP (2) of a read, whatever the strobe, so
# the read-back term decodes that state.
set address_low {}
set address_high {}
foreach bit {2 3 4 5} {
  lappend address_low [eco_find "u_reg_port.access_addr_q\\\[$bit\\\]*"]
}
foreach bit {7 8 9 10 11} {
  lappend address_high [eco_find "u_reg_port.access_addr_q\\\[$bit\\\]*"]
}
set address_set [eco_find "u_reg_port.access_addr_q\\\[6\\\]*"]
set top_valid [eco_find "u_reg_port.top_valid_q*"]
set access_write [eco_find "u_reg_port.access_write_q*"]
set state {}
foreach bit {0 1 2} {
  lappend state [eco_find "u_reg_port.state_q\\\[$bit\\\]*"]
}
set decode_at [centroid [concat $address_low $address_high $address_set $top_valid $access_write $state]]

set high_zero [eco_cell AND5x1_ASAP7_75t_R eco1_port_enable_high_zero $decode_at \
  [list A [pin_net [lindex $address_high 0] QN] B [pin_net [lindex $address_high 1] QN] \
        C [pin_net [lindex $address_high 2] QN] D [pin_net [lindex $address_high 3] QN] \
        E [pin_net [lindex $address_high 4] QN]]]
set high_zero_net [eco_output $high_zero Y port_enable_high_zero]
set low_zero [eco_cell AND4x1_ASAP7_75t_R eco1_port_enable_low_zero $decode_at \
  [list A [pin_net [lindex $address_low 0] QN] B [pin_net [lindex $address_low 1] QN] \
        C [pin_net [lindex $address_low 2] QN] D [pin_net [lindex $address_low 3] QN]]]
set low_zero_net [eco_output $low_zero Y port_enable_low_zero]
set word_bit [eco_cell INVx1_ASAP7_75t_R eco1_port_enable_word_bit $decode_at [list A [pin_net $address_set QN]]]
set word_bit_net [eco_output $word_bit Y port_enable_word_bit]
set word [eco_cell AND3x1_ASAP7_75t_R eco1_port_enable_word $decode_at \
  [list A $high_zero_net B $low_zero_net C $word_bit_net]]
set word_net [eco_output $word Y port_enable_word]

set valid [eco_cell INVx1_ASAP7_75t_R eco1_port_enable_top_valid $decode_at [list A [pin_net $top_valid QN]]]
set valid_net [eco_output $valid Y port_enable_top_valid]
set write_bit [eco_cell INVx1_ASAP7_75t_R eco1_port_enable_write_bit $decode_at [list A [pin_net $access_write QN]]]
set write_bit_net [eco_output $write_bit Y port_enable_write_bit]
set write [eco_cell AND3x4_ASAP7_75t_R eco1_port_enable_write $decode_at [list A $word_net B $valid_net C $write_bit_net]]
set write_net [eco_output $write Y port_enable_write]
set hold [eco_cell NAND3x2_ASAP7_75t_R eco1_port_enable_hold $decode_at [list A $word_net B $valid_net C $write_bit_net]]
set hold_net [eco_output $hold Y port_enable_hold]

set state_bit [eco_cell INVx1_ASAP7_75t_R eco1_port_enable_state_bit $decode_at [list A [pin_net [lindex $state 1] QN]]]
set state_bit_net [eco_output $state_bit Y port_enable_state_bit]
set top_state [eco_cell AND3x1_ASAP7_75t_R eco1_port_enable_top_state $decode_at \
  [list A [pin_net [lindex $state 0] QN] B $state_bit_net C [pin_net [lindex $state 2] QN]]]
set top_state_net [eco_output $top_state Y port_enable_top_state]
set read [eco_cell AND3x1_ASAP7_75t_R eco1_port_enable_read $decode_at \
  [list A $word_net B $top_state_net C [pin_net $access_write QN]]]
set read_net [eco_output $read Y port_enable_read]

# the core reset as the top's flops see it, in both polarities, from the
# gate behind the core reset synchronizer
set reset_sync [eco_inst {u_core_reset_sync.sync_q$_DFF_PN0_}]
set reset_gate [[lindex [lmap iterm [[pin_net $reset_sync QN] getITerms] {
  expr {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]] ? $iterm : [continue]}
}] 0] getInst]
set reset_tree [tree_nets [pin_net $reset_gate Y] 1]
puts "eco: core reset from [$reset_gate getName], [llength $reset_tree] nets in its tree"

# each port's enable flop, its write and hold logic and the two gates on its
# head valid, beside the port's record places
set rename {}
for {set port 0} {$port < 4} {incr port} {
  set head [eco_inst "u_record_places.g_port\[$port\].first_valid_q\$_DFF_P_"]
  set at [inst_xy $head]
  set data [eco_find "u_reg_port.access_wdata_q\\\[$port\\\]*"]

  set data_buffer [eco_cell BUFx4_ASAP7_75t_R eco1_port_enable_data_$port [inst_xy $data] [list A [pin_net $data QN]]]
  set data_net [eco_output $data_buffer Y port_enable_data_n_$port]

  # the flop takes the name that synthesis gives it, bus brackets escaped as
  # the database keeps them
  set flop [eco_cell SDFHx1_ASAP7_75t_R "u_record_places.port_enable_q\\\[$port\\\]\$_SDFFE_PP1P_" $at \
    [list CLK [pin_net $head CLK] SE [pin_net $head SE]]]
  set stored_n [eco_output $flop QN port_enable_n_$port]

  # next state: set by the core reset, else the written bit or the held one
  set next_n [eco_cell AO22x1_ASAP7_75t_R eco1_port_enable_next_$port $at \
    [list A1 $write_net A2 $data_net B1 $hold_net B2 $stored_n]]
  set next_n_net [eco_output $next_n Y port_enable_next_n_$port]
  set running [nearest_tree_net $reset_tree 0 $at]
  set next [eco_cell NAND2x1_ASAP7_75t_R eco1_port_enable_set_$port $at [list A $running B $next_n_net]]
  [$flop findITerm D] connect [eco_output $next Y port_enable_next_$port]

  # the grant's loads of the head valid move to the gated valid
  set valid_n [pin_net $head QN]
  set moved {0 0}
  set kept 0
  set gated(1) NULL
  set gated(0) NULL
  foreach entry [valid_loads $valid_n 0 $port] {
    lassign $entry iterm polarity kinds
    set inst [$iterm getInst]
    set load "[$inst getName]/[[$iterm getMTerm] getName]"
    if {"grant" ni $kinds} {
      puts "eco: port $port keeps $load on the valid ([join [lsort -unique $kinds] {, }])"
      incr kept
      continue
    }
    if {$gated($polarity) eq "NULL"} {
      if {$polarity} {
        set gate [eco_cell NOR2x2_ASAP7_75t_L eco1_port_enable_head_$port $at [list A $valid_n B $stored_n]]
        set gated(1) [eco_output $gate Y port_enable_head_$port]
      } else {
        set gate [eco_cell OR2x2_ASAP7_75t_L eco1_port_enable_head_n_$port $at [list A $valid_n B $stored_n]]
        set gated(0) [eco_output $gate Y port_enable_head_n_$port]
      }
    }
    $iterm disconnect
    $iterm connect $gated($polarity)
    lset moved $polarity [expr {[lindex $moved $polarity] + 1}]
    puts "eco: port $port moves $load to the gated valid ([join [lsort -unique $kinds] {, }])"
  }
  puts "eco: port $port: [lindex $moved 1] loads read the gated valid, [lindex $moved 0] its inverse, $kept keep the valid"

  # read-back: the enable ORed into the read data register's input, which
  # holds zero for this word
  set enable [eco_cell INVx3_ASAP7_75t_R eco1_port_enable_out_$port $at [list A $stored_n]]
  set enable_net [eco_output $enable Y port_enable_$port]
  set read_data [eco_find "u_reg_port.rdata_q\\\[$port\\\]*"]
  set read_in [$read_data findITerm D]
  set read_old [$read_in getNet]
  $read_in disconnect
  set read_or [eco_cell AO21x1_ASAP7_75t_R eco1_port_enable_read_$port [inst_xy $read_data] \
    [list A1 $read_net A2 $enable_net B $read_old]]
  $read_in connect [eco_output $read_or Y port_enable_read_data_$port]

  lappend ::eco_enable_flops $flop
}

# the new flops join the top's core-clock chain that passes nearest to them,
# each ahead of the chain flop nearest to it
set chain [nearest_chain $::eco_enable_flops]
foreach flop $::eco_enable_flops {
  scan_insert_before [nearest_chain_flop $chain $flop] $flop
}

# new cells into free sites near their targets; every other cell stays
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_new_cells $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    puts "eco: [$inst getName] moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved cells of the release moved"
}
puts "eco: [llength $::eco_new_cells] cells added, none of the release's cells moved"

# only the nets whose pins changed are routed again
unroute_touched_nets $before
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/reports/eco1_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_placement -verbose
global_connect
save_stage edited

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/edited.spef
foreach scene [scene_names] {
  read_spef -corner $scene $::env(RESULTS_DIR)/edited.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing eco1_edited
report_enable_paths edited
report_scan_chains edited
