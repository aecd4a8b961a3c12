name,figure,value
cls_partition,bench_latency_cycles,48
cls_partition,bench_lookups_per_kcycle,1000
cls_partition,bench_split_lookups_per_kcycle,867
cls_partition,cell_area_um2,1399.45
cls_partition,core_area_um2,12904.2
cls_partition,die_area_um2,13400.5
cls_partition,excepted_endpoints,0
cls_partition,exceptions,2
cls_partition,hold_slack_ns,0.008533
cls_partition,period_ns,0.943
cls_partition,power_mw,61.3954
cls_partition,setup_slack_ns,0.030138
cls_partition,synth_cells,7004
cls_partition,timed_endpoints,10258
cls_partition,wire_length_um,133106
