name,figure,value
dmt_port,bench_burst_records_per_cycle,1
dmt_port,bench_cycles,25949
dmt_port,bench_lookup_latency_cycles,6
dmt_port,bench_sustained_records_per_cycle,0.8324
dmt_port,bench_table_fill_entries,1003
dmt_port,cell_area_um2,5307.44
dmt_port,core_area_um2,7369.32
dmt_port,die_area_um2,7744.9
dmt_port,excepted_endpoints,812
dmt_port,exceptions,24
dmt_port,hold_slack_ns,0.004367
dmt_port,max_delays_ns,1.8
dmt_port,period_ns,1
dmt_port,power_mw,6.58088
dmt_port,setup_slack_ns,0.066743
dmt_port,synth_cells,22995
dmt_port,timed_endpoints,37790
dmt_port,wire_length_um,141695
dmt_port_1100,bench_burst_records_per_cycle,1
dmt_port_1100,bench_cycles,25949
dmt_port_1100,bench_late_sweep_lookups_0,0
dmt_port_1100,bench_late_sweep_lookups_1,0
dmt_port_1100,bench_lookup_latency_cycles,6
dmt_port_1100,bench_lookups_per_epoch,1938
dmt_port_1100,bench_stray_align_losses,0
dmt_port_1100,bench_stray_crc_errors,8
dmt_port_1100,bench_stray_lane_errors,8
dmt_port_1100,bench_stray_lane_errors_expected,8
dmt_port_1100,bench_stray_markers,8
dmt_port_1100,bench_stray_records_lost,8
dmt_port_1100,bench_sustained_records_per_cycle,0.8323
dmt_port_1100,bench_sustained_records_per_ns,0.8323
dmt_port_1100,bench_table_fill_entries,1009
dmt_port_1100,cell_area_um2,5304.35
dmt_port_1100,core_area_um2,7369.32
dmt_port_1100,die_area_um2,7744.9
dmt_port_1100,excepted_endpoints,812
dmt_port_1100,exceptions,24
dmt_port_1100,hold_slack_ns,0.005531
dmt_port_1100,max_delays_ns,2.709
dmt_port_1100,period_ns,0.909
dmt_port_1100,power_mw,6.96249
dmt_port_1100,setup_slack_ns,0.052704
dmt_port_1100,synth_cells,23048
dmt_port_1100,timed_endpoints,37790
dmt_port_1100,wire_length_um,143075
dmt_port_revb,bench_burst_records_per_cycle,1
dmt_port_revb,bench_cycles,25949
dmt_port_revb,bench_late_sweep_lookups_0,0
dmt_port_revb,bench_late_sweep_lookups_1,0
dmt_port_revb,bench_lookup_latency_cycles,6
dmt_port_revb,bench_lookups_per_epoch,1938
dmt_port_revb,bench_stray_align_losses,0
dmt_port_revb,bench_stray_crc_errors,8
dmt_port_revb,bench_stray_lane_errors,8
dmt_port_revb,bench_stray_lane_errors_expected,8
dmt_port_revb,bench_stray_markers,8
dmt_port_revb,bench_stray_records_lost,8
dmt_port_revb,bench_sustained_records_per_cycle,0.8323
dmt_port_revb,bench_table_fill_entries,1009
dmt_port_revb,cell_area_um2,5059.41
dmt_port_revb,core_area_um2,7369.32
dmt_port_revb,die_area_um2,7744.9
dmt_port_revb,excepted_endpoints,812
dmt_port_revb,exceptions,24
dmt_port_revb,hold_slack_ns,0.004557
dmt_port_revb,max_delays_ns,1.8
dmt_port_revb,period_ns,1
dmt_port_revb,power_mw,5.0353
dmt_port_revb,setup_slack_ns,0.045049
dmt_port_revb,synth_cells,21796
dmt_port_revb,timed_endpoints,38382
dmt_port_revb,wire_length_um,162333
dmt_top,bench_burst_records_per_cycle,1
dmt_top,bench_cycles,25949
dmt_top,bench_lookup_latency_cycles,6
dmt_top,bench_sustained_records_per_cycle,0.8324
dmt_top,bench_table_fill_entries,1003
dmt_top,cell_area_um2,6657.64
dmt_top,core_area_um2,51890.8
dmt_top,die_area_um2,87004.1
dmt_top,excepted_endpoints,303
dmt_top,exceptions,24
dmt_top,hold_slack_ns,0.01829
dmt_top,max_delays_ns,1
dmt_top,period_ns,1
dmt_top,power_mw,102.145
dmt_top,setup_slack_ns,0.059288
dmt_top,synth_cells,30516
dmt_top,timed_endpoints,41974
dmt_top,wire_length_um,895367
dmt_top_1100,bench_burst_records_per_cycle,1
dmt_top_1100,bench_cycles,25949
dmt_top_1100,bench_late_sweep_lookups_0,0
dmt_top_1100,bench_late_sweep_lookups_1,0
dmt_top_1100,bench_lookup_latency_cycles,6
dmt_top_1100,bench_lookups_per_epoch,1938
dmt_top_1100,bench_stray_align_losses,0
dmt_top_1100,bench_stray_crc_errors,8
dmt_top_1100,bench_stray_lane_errors,8
dmt_top_1100,bench_stray_lane_errors_expected,8
dmt_top_1100,bench_stray_markers,8
dmt_top_1100,bench_stray_records_lost,8
dmt_top_1100,bench_sustained_records_per_cycle,0.8323
dmt_top_1100,bench_sustained_records_per_ns,0.8323
dmt_top_1100,bench_table_fill_entries,1009
dmt_top_1100,cell_area_um2,6708.42
dmt_top_1100,core_area_um2,51890.8
dmt_top_1100,die_area_um2,87004.1
dmt_top_1100,excepted_endpoints,307
dmt_top_1100,exceptions,24
dmt_top_1100,hold_slack_ns,0.013932
dmt_top_1100,max_delays_ns,1.909
dmt_top_1100,period_ns,0.909
dmt_top_1100,power_mw,107.064
dmt_top_1100,setup_slack_ns,0.059914
dmt_top_1100,synth_cells,31552
dmt_top_1100,timed_endpoints,41994
dmt_top_1100,wire_length_um,938642
dmt_top_eco1,bench_burst_records_per_cycle,1
dmt_top_eco1,bench_cycles,25949
dmt_top_eco1,bench_lookup_latency_cycles,6
dmt_top_eco1,bench_sustained_records_per_cycle,0.8324
dmt_top_eco1,bench_table_fill_entries,1003
dmt_top_eco1,cell_area_um2,6663.02
dmt_top_eco1,core_area_um2,51890.8
dmt_top_eco1,die_area_um2,87004.1
dmt_top_eco1,excepted_endpoints,303
dmt_top_eco1,exceptions,24
dmt_top_eco1,hold_slack_ns,0.018159
dmt_top_eco1,max_delays_ns,1
dmt_top_eco1,period_ns,1
dmt_top_eco1,power_mw,102.153
dmt_top_eco1,setup_slack_ns,0.058171
dmt_top_eco1,synth_cells,30600
dmt_top_eco1,timed_endpoints,41990
dmt_top_eco1,wire_length_um,897181
dmt_top_revb,bench_burst_records_per_cycle,1
dmt_top_revb,bench_cycles,25949
dmt_top_revb,bench_late_sweep_lookups_0,0
dmt_top_revb,bench_late_sweep_lookups_1,0
dmt_top_revb,bench_lookup_latency_cycles,6
dmt_top_revb,bench_lookups_per_epoch,1938
dmt_top_revb,bench_stray_align_losses,0
dmt_top_revb,bench_stray_crc_errors,8
dmt_top_revb,bench_stray_lane_errors,8
dmt_top_revb,bench_stray_lane_errors_expected,8
dmt_top_revb,bench_stray_markers,8
dmt_top_revb,bench_stray_records_lost,8
dmt_top_revb,bench_sustained_records_per_cycle,0.8323
dmt_top_revb,bench_table_fill_entries,1009
dmt_top_revb,cell_area_um2,6675.09
dmt_top_revb,core_area_um2,51890.8
dmt_top_revb,die_area_um2,87004.1
dmt_top_revb,excepted_endpoints,307
dmt_top_revb,exceptions,24
dmt_top_revb,hold_slack_ns,0.005084
dmt_top_revb,max_delays_ns,1
dmt_top_revb,period_ns,1
dmt_top_revb,power_mw,96.315
dmt_top_revb,setup_slack_ns,0.062566
dmt_top_revb,synth_cells,30547
dmt_top_revb,timed_endpoints,42204
dmt_top_revb,wire_length_um,940048
