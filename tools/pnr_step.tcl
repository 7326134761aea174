# a step under --no-guess ends on the checks that its stage can meet: timing
# before the clock tree is reported, not judged, and a global placement is
# not legal yet
switch [file rootname [file tail $::env(STEP_SCRIPT)]] {
  floorplan { check_run power_grid }
  scan { check_run {} }
  default { check_run {placement power_grid} }
}

# The timing views leave out exceptions that end inside the partition (reset
# clears and status synchronizers), which only makes arcs to those ports tighter.
if {[file rootname [file tail $::env(STEP_SCRIPT)]] eq "views"} {
  check_run -allow LPN-0006
}

source $::env(STEP_SCRIPT)
