# placed timing at the loaded corner, with wires estimated from placement
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/reports/placed_timing.rpt
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "corner $::env(CORNER), constraints [file tail $::env(SDC_FILE)]"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $stream [format "%-12s no paths" $name]
    continue
  }
  puts $stream [format "%-12s worst slack %8.1f ps" $name [get_property [lindex $paths 0] slack]]
}
puts $stream [format "total negative slack %.1f ps" [total_negative_slack -max]]
puts $stream [format "worst slack %.1f ps" [worst_slack -max]]
puts $stream [format "hold worst slack %.1f ps" [worst_slack -min]]
close $stream

report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 10 -path_group clk_core -format end >> $report
report_checks -path_delay max -path_group clk_core -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
