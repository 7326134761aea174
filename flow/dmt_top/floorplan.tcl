source $::env(FLOW_DIR)/dmt_top/setup.tcl
source $::env(FLOW_DIR)/common/pins.tcl
read_cell_lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef
read_lef $::env(PORT_VIEWS)/dmt_port.lef
read_verilog $::env(NETLIST)
link_design dmt_top

set block [ord::get_db_block]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# partitions and SRAMs by their masters
set partitions {}
set banks {}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch [$master getName] {
    dmt_port {
      regexp {u_port(\d+)} [$inst getName] -> index
      dict set partitions $index $inst
    }
    fakeram7_256x256 {
      regexp {bank\D*(\d+)} [$inst getName] -> index
      dict set banks $index $inst
      set sram_area [expr {$sram_area + $area}]
    }
    default {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
if {[dict size $partitions] != 4 || [dict size $banks] != 8} {
  error "expected 4 partitions and 8 SRAMs, found [dict size $partitions] and [dict size $banks]"
}

# width from the partition row, height from the utilization outside the partitions
set port_master [[dict get $partitions 0] getMaster]
set port_width [microns [$port_master getWidth]]
set port_height [microns [$port_master getHeight]]
set sram_master [[dict get $banks 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set channel $::env(PARTITION_CHANNEL)
set core_width [expr {4 * $port_width + 3 * $channel}]
set row_width [expr {8 * $sram_width + 4 * $::env(MACRO_CHANNEL)}]
if {$row_width > $core_width} {
  error "the SRAM row ($row_width um) is wider than the partition row ($core_width um)"
}
set outside_area [expr {($cell_area + $sram_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {(4 * $port_width * $port_height + $outside_area) / $core_width}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
if {[info exists ::env(CORE_HEIGHT)]} {
  set core_height $::env(CORE_HEIGHT)
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set outside [expr {$core_width * $core_height - 4 * $port_width * $port_height}]
puts [format "outline: die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "outline: top cells %.1f um2, SRAMs %.1f um2, %.1f um2 outside the partitions, utilization %.1f%%" \
  $cell_area $sram_area $outside [expr {100 * ($cell_area + $sram_area) / $outside}]]
puts [format "outline: band between partitions and SRAMs %.2f um" [expr {$core_height - $port_height - $sram_height}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_platform_rc

# partitions in lane order along the south edge of the core
dict for {index inst} $partitions {
  place_macro -macro_name [$inst getName] -exact -orientation R0 \
    -location [list [expr {$margin + $index * ($port_width + $channel)}] $margin]
  $inst setPlacementStatus FIRM
}

# SRAMs flush with the north edge in facing pairs, the first of each pair
# mirrored so that both pin edges open into the pair's channel; T1 from the
# west edge, T2 from the east edge, and what the row leaves free at the centre
set pair_width [expr {2 * $sram_width + $::env(MACRO_CHANNEL)}]
set sram_y [expr {$margin + $core_height - $sram_height}]

# Neighbouring pairs stand 150 nm apart. Edges that meet would come out
# 14 nm apart once snapped to the track pitch, and the SRAMs' obstructions
# would then break the 72 nm spacing of wide metal on M1 to M4.
set pair_gap 0.15
dict for {index inst} $banks {
  set pair [expr {$index / 2}]
  if {$pair < 2} {
    set pair_x [expr {$margin + $pair * ($pair_width + $pair_gap)}]
  } else {
    set pair_x [expr {$margin + $core_width - (4 - $pair) * $pair_width - (3 - $pair) * $pair_gap}]
  }
  if {$index % 2 == 0} {
    set x $pair_x
    set orientation MY
  } else {
    set x [expr {$pair_x + $sram_width + $::env(MACRO_CHANNEL)}]
    set orientation R0
  }
  # on the 48 nm pitch of M4 and M5, mirrored or not
  place_macro -macro_name [$inst getName] -exact -orientation $orientation \
    -location [list [expr {round($x / 0.048) * 0.048}] $sram_y]
  $inst setPlacementStatus FIRM
}

# the pin channels between facing SRAMs keep room for escapes and hold buffers
for {set pair 0} {$pair < 4} {incr pair} {
  set first [[dict get $banks [expr {2 * $pair}]] getBBox]
  set second [[dict get $banks [expr {2 * $pair + 1}]] getBBox]
  set blockage [odb::dbBlockage_create $block [$first xMax] [$first yMin] [$second xMin] [$first yMax]]
  $blockage setSoft
}

# each lane pin directly below its partition pin
dict for {index inst} $partitions {
  for {set lane 0} {$lane < 4} {incr lane} {
    set top_lane [expr {4 * $index + $lane}]
    set names [concat rx_clk_$lane rx_rst_n_$lane [bus_bits rx_data_$lane 32]]
    foreach name $names {
      set box [[$inst findITerm $name] getBBox]
      set top_name [string map [list _$lane _$top_lane] $name]
      place_pin -pin_name $top_name -layer M5 -force_to_die_boundary \
        -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0]
    }
  }
}

# result stream and core clock at the middle of the north edge, the clock in the centre
set west [concat res_valid res_ready [bus_bits res_data 64]]
set east [concat core_rst_n [bus_bits res_data 128 64]]
place_pin_row [concat $west clk_core $east] north M5 [expr {$die_width / 2}] 0.192

# register port on the west and test port on the east, level with the band
set band_center [expr {$margin + ($port_height + $core_height - $sram_height) / 2}]
set register_pins [concat reg_clk reg_rst_n reg_req reg_write [bus_bits reg_addr 16] \
  [bus_bits reg_wdata 32] reg_ack [bus_bits reg_rdata 32]]
place_pin_row $register_pins west M4 $band_center 0.192
set test_pins [concat scan_clk scan_mode scan_en [bus_bits scan_in 37] [bus_bits scan_out 37]]
place_pin_row $test_pins east M4 $band_center 0.192
check_pins_placed

# taps; the halo takes the rows out of the channels between partitions
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr {$channel / 2}] -halo_width_y 1.08

source $::env(FLOW_DIR)/dmt_top/pdn.tcl

# the constraints are read once the flops have their scan masters, so that
# exceptions on them are bound to the new instances
scan_swap_flops scan_en $::env(SCAN_EXCLUDE)
scan_open_clock_gates scan_en
global_connect
read_sdc $::env(SDC_FILE)

save_stage floorplan
