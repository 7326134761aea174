# the level's own timing, then its worst setup and hold slack, each port's
# own, and whether the constraints brought the sign-off procedures with them
source [file dirname [info script]]/level_timing.tcl

proc slack_text {slack} {
  expr {abs($slack) > 1e20 ? "none" : [format %.4f $slack]}
}

foreach {check side} {setup max hold min} {
  puts "HANDOFF slack $check [slack_text [worst_slack -$side]]"
}
foreach port [get_ports *] {
  puts "HANDOFF port [get_full_name $port] [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]"
}
set loaded [expr {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]}]
puts "HANDOFF procedures [expr {$loaded ? "loaded" : "absent"}]"
puts "HANDOFF DONE"
