source $::env(FLOW_DIR)/dmt_port/setup.tcl
source $::env(FLOW_DIR)/common/pins.tcl
read_cell_lef
read_verilog $::env(NETLIST)
link_design dmt_port

# outline from the synthesized cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# the height is rounded up to a pair of rows
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0) / $core_width}]
set die_height [expr {ceil(($core_height + 2 * $margin) / 0.54) * 0.54}]
if {[info exists ::env(DIE_HEIGHT)]} {
  set die_height $::env(DIE_HEIGHT)
}
puts [format "outline: cells %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $die_width $die_height $core_width [expr {$die_height - 2 * $margin}] \
  [expr {100.0 * $cell_area / ($core_width * ($die_height - 2 * $margin))}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_platform_rc

# lane pins under their lane regions, the lane clock in the middle of each group
set lane_width [expr {$core_width / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names [concat [bus_bits rx_data_$lane 16] rx_clk_$lane rx_rst_n_$lane [bus_bits rx_data_$lane 32 16]]
  set center [expr {$margin + ($lane + 0.5) * $lane_width}]
  place_pin_row $names south M5 $center [expr {$lane_width / 36}]
}

# records, register bus, clock and scan at the middle of the north edge;
# the record bus is split around the clock pin so that the clock sits at the middle
set west [concat cfg_valid cfg_write [bus_bits cfg_addr 12] [bus_bits cfg_wdata 32] cfg_ack \
  [bus_bits cfg_rdata 32] rec_valid [bus_bits rec_data 68]]
set east [concat core_rst_n rec_ready [bus_bits rec_data 192 68] scan_clk scan_mode scan_en \
  [bus_bits scan_in 8] [bus_bits scan_out 8]]
place_pin_row [concat $west clk_core $east] north M5 [expr {$die_width / 2}] 0.192
check_pins_placed

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

source $::env(FLOW_DIR)/dmt_port/pdn.tcl

# the constraints are read once the flops have their scan masters, so that
# exceptions on them are bound to the new instances
scan_swap_flops scan_en $::env(SCAN_EXCLUDE)
scan_open_clock_gates scan_en
global_connect
read_sdc $::env(SDC_FILE)

save_stage floorplan
