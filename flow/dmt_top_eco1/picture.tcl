source $::env(FLOW_DIR)/common/platform.tcl
read_cell_lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF_FILE)

# the ECO's cells, highlighted over the cells of the band around them
set block [ord::get_db_block]
set new {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]] || [string match *port_enable_q* [$inst getName]]} {
    lappend new $inst
  }
}
set x0 1e12
set y0 1e12
set x1 0
set y1 0
foreach inst $new {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  gui::highlight_inst [$inst getName] 0
}
set unit [$block getDbUnitsPerMicron]
set margin [expr {10 * $unit}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {double($value) / $unit}
}]
puts "picture: [llength $new] cells in $area um"

set options {}
foreach {control value} {
  Layers/* false
  Nets/Power false
  Nets/Ground false
  Instances/Physical/* false
} {
  lappend options -display_option [list $control $value]
}
save_image -area $area -width 1200 {*}$options $::env(IMAGE_FILE)
