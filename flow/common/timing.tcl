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

# Repair to the stage margins. HOLD_MISSED_ONLY stops the hold repair from
# padding ends that already meet the margin, and SETUP_FEW_CELLS keeps the
# setup repair to the cells of failing paths; without them the repair sizes
# and pads the whole block for slack it does not need.
proc setup_repair_options {} {
  if {[info exists ::env(SETUP_FEW_CELLS)] && $::env(SETUP_FEW_CELLS)} {
    return {-few_cells}
  }
  return {}
}

proc hold_repair_options {} {
  if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)} {
    return {-hold_missed_only}
  }
  return {}
}

proc repair_stage_setup {} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}[setup_repair_options]
}

proc repair_stage_hold {} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
}

# cluster drivers of the clock tree, where a level names its own
proc sink_buffer_options {} {
  if {![info exists ::env(CTS_SINK_BUFFER)]} {
    return {}
  }
  unset_dont_use $::env(CTS_SINK_BUFFER)
  return [list -sink_clustering_buffer $::env(CTS_SINK_BUFFER)]
}
