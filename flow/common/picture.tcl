source $::env(FLOW_DIR)/common/platform.tcl
read_cell_lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF_FILE)

# cells and macros over the pins, without the grid
set options {}
foreach {control value} {
  Layers/* false
  Layers/M4 true
  Layers/M5 true
  Nets/Power false
  Nets/Ground false
  Instances/Physical/* false
} {
  lappend options -display_option [list $control $value]
}
set die [[ord::get_db_block] getDieArea]
set width [expr {min(1600, max(800, [$die dx] / 100))}]
save_image -width $width {*}$options $::env(IMAGE_FILE)
