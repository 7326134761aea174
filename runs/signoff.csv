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
