source [file dirname [info script]]/layout_load.tcl

# latest rising arrival at every sink, flops summed up and macro pins one by one
dict for {clock network} $clock_trees {
  lassign $network sinks buffers largest
  set source [get_full_name [lindex [[lindex [get_clocks $clock] 0] sources] 0]]
  set flops {}
  foreach pin $sinks {
    set arrival [pin_clock_arrival $pin $source max]
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      puts [format "CLOCKS macro %s %s %s %.2f" $clock [get_property $cell ref_name] [get_full_name $pin] $arrival]
    } else {
      lappend flops [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $flops] > 0} {
    set flops [lsort -real -index 0 $flops]
    lassign [lindex $flops end] latest latest_pin
    lassign [lindex $flops 0] earliest earliest_pin
    puts [format "CLOCKS flops %s count %d max %.2f min %.2f max_pin %s min_pin %s" \
      $clock [llength $flops] $latest $earliest $latest_pin $earliest_pin]
  }
  puts [format "CLOCKS tree %s buffers %d largest_fanout %d" $clock $buffers $largest]
}
puts "CLOCKS DONE"
