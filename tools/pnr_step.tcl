# a step under --no-guess ends on the checks that its stage can meet: timing
# before the clock tree is reported, not judged, and a global placement is
# not legal yet
switch [file rootname [file tail $::env(STEP_SCRIPT)]] {
  floorplan { check_run power_grid }
  scan { check_run {} }
  clock - groute { check_run -allow STA-1556 {placement power_grid clocked} }
  route - balance - eco - final { check_run -allow {STA-1556 DRT-9890 ANT-9700} {placement power_grid clocked routed antennas} }
  default { check_run {placement power_grid} }
}

# From the clock tree on, both corners are loaded, and the checks time the
# clocks at the first of them (STA-1556). The router does not fill metal, so
# the density rules of the technology LEF are left to the sign-off deck
# (DRT-9890). The kit has no antenna rules, so the check finds nothing
# (ANT-9700).

# The timing views leave out exceptions that end inside the partition (reset
# clears and status synchronizers), which only makes arcs to those ports tighter.
if {[file rootname [file tail $::env(STEP_SCRIPT)]] eq "views"} {
  check_run -allow LPN-0006
}

# At the top, repair would otherwise buffer nearly every net that runs over
# the partitions and SRAMs against crosstalk, which no limit asks for (19,000
# buffers at global route). The setting is kept in the database, so it is
# made again after each read_db.
if {$::env(DESIGN_NAME) eq "dmt_top"} {
  trace add execution read_db leave {apply {args { set_signoff_parts -noise_cures 0 }}}
}

source $::env(STEP_SCRIPT)
