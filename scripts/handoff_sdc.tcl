# the level as its own timing reads it, under its sign-off constraints
source [file dirname [info script]]/level_timing.tcl

# The port delays hold their reference registers as the timer read them.
# Each clock must have one, which write_sdc names on every delay.
set written $::env(HANDOFF_WORK)/written.sdc
write_sdc -digits 6 $written
set stream [open $written]
set references {}
while {[gets $stream line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} continue
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] || [string match "*-clock_fall*" $line]} {
    error "handoff: unread delay: $line"
  }
  dict set references $clock $pin 1
}
close $stream

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $references $name]} {
    puts "HANDOFF reference $name - 0 0"
    continue
  }
  set pins [dict keys [dict get $references $name]]
  if {[llength $pins] != 1} {
    error "handoff: $name has [llength $pins] reference pins: $pins"
  }
  set pin [lindex $pins 0]
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff: no rising arrival of $name at $pin: $text"
  }
  puts "HANDOFF reference $name $pin $early $late"
}
puts "HANDOFF DONE"
