# slack from each record place's valid flop to the issue register, through
# the grant and the hashes, and to the issue choice, through lookup_valid
proc report_enable_paths {stage} {
  set report [open $::env(RESULTS_DIR)/reports/eco1_enable_paths_$stage.rpt w]
  puts $report "$stage: worst slack from each place's valid flop, ps"
  puts $report [format "%-6s %-8s %-6s %10s %10s" port to corner setup hold]
  set targets [dict create hashes {u_table.iss_address*} choice {u_table.iss_lookup_q* u_table.iss_reloc_q* u_table.iss_age_q*}]
  for {set port 0} {$port < 4} {incr port} {
    set from [get_cells "u_record_places.g_port\\\[$port\\\].first_valid_q*"]
    dict for {name patterns} $targets {
      set to [get_cells $patterns]
      foreach scene [scene_names] {
        set slacks {}
        foreach delay {max min} {
          set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $scene \
            -sort_by_slack -group_path_count 1]
          if {[llength $paths] == 0} {
            error "eco: no path from port $port's valid flop to the $name registers"
          }
          lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
        }
        puts $report [format "%-6s %-8s %-6s %10s %10s" $port $name $scene {*}$slacks]
      }
    }
  }
  close $report
}

# each chain of the top in shift order, with its length
proc report_scan_chains {stage} {
  set report [open $::env(RESULTS_DIR)/reports/eco1_scan_chains_$stage.rpt w]
  foreach chain $::env(ECO_REPORT_CHAINS) {
    lassign [scan_chain_flops $chain] head flops
    puts $report "chain $chain: [llength $flops] flops"
    puts "eco: $stage chain $chain holds [llength $flops] flops"
    foreach flop $flops {
      puts $report "  [$flop getName]"
    }
  }
  close $report
}
