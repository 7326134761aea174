# Setup endpoints below a slack bound, one line each: slack, endpoint,
# startpoint. Sourced after a design is timed; writes $::env(ENDPOINTS_FILE).
proc write_endpoints {file_name {bound 0.0}} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -slack_max $bound \
    -group_path_count 1000000 -endpoint_path_count 1]
  set out [open $file_name w]
  set count 0
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    puts $out [format "%.2f %s %s %s" [get_property $path slack] [get_full_name $end] [get_full_name $start] \
      [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]]
    incr count
  }
  close $out
  puts "ENDPOINTS $count $file_name"
}
