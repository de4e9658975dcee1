name,figure,value
pcc_partition,bench_first_record_cycles,9
pcc_partition,bench_migrations_per_kcycle,250
pcc_partition,bench_stream_records_per_kcycle,1995.8
pcc_partition,cell_area_um2,6285.44
pcc_partition,core_area_um2,22074.7
pcc_partition,die_area_um2,22402.4
pcc_partition,excepted_endpoints,0
pcc_partition,exceptions,4
pcc_partition,hold_slack_ns,0.0057
pcc_partition,period_ns,1
pcc_partition,power_mw,37.915
pcc_partition,setup_slack_ns,0.007926
pcc_partition,synth_cells,33585
pcc_partition,timed_endpoints,32370
pcc_partition,wire_length_um,441711
pcc_top,bench_first_record_cycles,9
pcc_top,bench_migrations_per_kcycle,250
pcc_top,bench_stream_records_per_kcycle,1995.8
pcc_top,cell_area_um2,9708.05
pcc_top,core_area_um2,136432
pcc_top,die_area_um2,142507
pcc_top,excepted_endpoints,0
pcc_top,exceptions,4
pcc_top,hold_slack_ns,0.00423
pcc_top,period_ns,1
pcc_top,power_mw,178.483
pcc_top,setup_slack_ns,0.007376
pcc_top,synth_cells,40182
pcc_top,timed_endpoints,71162
pcc_top,wire_length_um,862337
pcc_top_eco,bench_first_record_cycles,9
pcc_top_eco,bench_migrations_per_kcycle,250
pcc_top_eco,bench_stream_records_per_kcycle,2000
pcc_top_eco,cell_area_um2,10418.9
pcc_top_eco,core_area_um2,136432
pcc_top_eco,die_area_um2,142507
pcc_top_eco,excepted_endpoints,0
pcc_top_eco,exceptions,4
pcc_top_eco,hold_slack_ns,0.003213
pcc_top_eco,period_ns,1
pcc_top_eco,power_mw,179.617
pcc_top_eco,setup_slack_ns,0.011604
pcc_top_eco,synth_cells,42484
pcc_top_eco,timed_endpoints,76426
pcc_top_eco,wire_length_um,930326
