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
cls_partition_1g2,bench_latency_cycles,48
cls_partition_1g2,bench_lookups_per_kcycle,1000
cls_partition_1g2,bench_split_lookups_per_kcycle,867
cls_partition_1g2,cell_area_um2,1420
cls_partition_1g2,core_area_um2,12904.2
cls_partition_1g2,die_area_um2,13400.5
cls_partition_1g2,excepted_endpoints,0
cls_partition_1g2,exceptions,2
cls_partition_1g2,hold_slack_ns,0.010119
cls_partition_1g2,period_ns,0.833
cls_partition_1g2,power_mw,69.6092
cls_partition_1g2,setup_slack_ns,0.035859
cls_partition_1g2,synth_cells,7019
cls_partition_1g2,timed_endpoints,10258
cls_partition_1g2,wire_length_um,133313
cls_partition_5slot,bench_latency_cycles,48
cls_partition_5slot,bench_lookups_per_kcycle,1000
cls_partition_5slot,bench_rules_stored,10240
cls_partition_5slot,bench_split_lookups_per_kcycle,871
cls_partition_5slot,cell_area_um2,1674.38
cls_partition_5slot,core_area_um2,15932
cls_partition_5slot,die_area_um2,16486.5
cls_partition_5slot,excepted_endpoints,0
cls_partition_5slot,exceptions,2
cls_partition_5slot,hold_slack_ns,0.005958
cls_partition_5slot,period_ns,0.943
cls_partition_5slot,power_mw,76.2659
cls_partition_5slot,setup_slack_ns,0.043344
cls_partition_5slot,synth_cells,8238
cls_partition_5slot,timed_endpoints,11640
cls_partition_5slot,wire_length_um,187198
stevia_cls,bench_latency_cycles,48
stevia_cls,bench_lookups_per_kcycle,1000
stevia_cls,bench_split_lookups_per_kcycle,867
stevia_cls,cell_area_um2,2522.94
stevia_cls,core_area_um2,239642
stevia_cls,die_area_um2,244152
stevia_cls,excepted_endpoints,0
stevia_cls,exceptions,2
stevia_cls,hold_slack_ns,0.007256
stevia_cls,period_ns,0.943
stevia_cls,power_mw,497.229
stevia_cls,setup_slack_ns,0.045953
stevia_cls,synth_cells,7973
stevia_cls,timed_endpoints,17114
stevia_cls,wire_length_um,283745
stevia_cls_1g2,bench_latency_cycles,48
stevia_cls_1g2,bench_lookups_per_kcycle,1000
stevia_cls_1g2,bench_split_lookups_per_kcycle,867
stevia_cls_1g2,cell_area_um2,2195.66
stevia_cls_1g2,core_area_um2,239642
stevia_cls_1g2,die_area_um2,244152
stevia_cls_1g2,excepted_endpoints,0
stevia_cls_1g2,exceptions,2
stevia_cls_1g2,hold_slack_ns,0.006035
stevia_cls_1g2,period_ns,0.833
stevia_cls_1g2,power_mw,562.37
stevia_cls_1g2,setup_slack_ns,0.021755
stevia_cls_1g2,synth_cells,8090
stevia_cls_1g2,timed_endpoints,17114
stevia_cls_1g2,wire_length_um,285710
stevia_cls_5slot,bench_latency_cycles,48
stevia_cls_5slot,bench_lookups_per_kcycle,1000
stevia_cls_5slot,bench_rules_stored,10240
stevia_cls_5slot,bench_split_lookups_per_kcycle,871
stevia_cls_5slot,cell_area_um2,2283.84
stevia_cls_5slot,core_area_um2,256451
stevia_cls_5slot,die_area_um2,261115
stevia_cls_5slot,excepted_endpoints,0
stevia_cls_5slot,exceptions,2
stevia_cls_5slot,hold_slack_ns,0.004039
stevia_cls_5slot,period_ns,0.943
stevia_cls_5slot,power_mw,615.112
stevia_cls_5slot,setup_slack_ns,0.096272
stevia_cls_5slot,synth_cells,8259
stevia_cls_5slot,timed_endpoints,17154
stevia_cls_5slot,wire_length_um,295074
stevia_cls_eco,bench_latency_cycles,48
stevia_cls_eco,bench_lookups_per_kcycle,1000
stevia_cls_eco,bench_split_lookups_per_kcycle,867
stevia_cls_eco,cell_area_um2,2536.93
stevia_cls_eco,core_area_um2,239642
stevia_cls_eco,die_area_um2,244152
stevia_cls_eco,excepted_endpoints,0
stevia_cls_eco,exceptions,2
stevia_cls_eco,hold_slack_ns,0.007256
stevia_cls_eco,period_ns,0.943
stevia_cls_eco,power_mw,497.231
stevia_cls_eco,setup_slack_ns,0.025822
stevia_cls_eco,synth_cells,8029
stevia_cls_eco,timed_endpoints,17114
stevia_cls_eco,wire_length_um,285406
