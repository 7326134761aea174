proc scene_names {} {
  return [lmap scene [sta::scenes] { $scene name }]
}

proc worst_path_slack {group delay scene} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene \
    -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# worst setup and hold by path group and corner, totals, and the trees
proc report_stage_timing {stage} {
  set report $::env(RESULTS_DIR)/reports/${stage}_timing.rpt
  file mkdir [file dirname $report]
  set groups [concat [lmap clock [all_clocks] { get_name $clock }] {{path delay} asynchronous}]
  set lines [list "$stage: constraints [file tail $::env(SDC_FILE)]"]
  lappend lines [format "%-14s %-6s %10s %10s" group corner setup hold]
  foreach scene [scene_names] {
    foreach group $groups {
      lappend lines [format "%-14s %-6s %10s %10s" $group $scene \
        [worst_path_slack $group max $scene] [worst_path_slack $group min $scene]]
    }
  }
  foreach scene [scene_names] {
    lappend lines [format "%-6s setup TNS %.1f, hold TNS %.1f, worst setup %.1f, worst hold %.1f" $scene \
      [total_negative_slack -max -scene $scene] [total_negative_slack -min -scene $scene] \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  set stream [open $report w]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream

  foreach scene [scene_names] {
    report_clock_latency -scenes $scene -digits 1 >> $report
    report_clock_skew -scenes $scene -digits 1 >> $report
    report_clock_skew -hold -scenes $scene -digits 1 >> $report
  }
  report_checks -path_delay max -group_path_count 3 -format end >> $report
  report_checks -path_delay min -group_path_count 3 -format end >> $report
  report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report
  report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}
