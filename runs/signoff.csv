name,figure,value
mte_part,bench_columns_per_cycle,4
mte_part,bench_fail_latency_cycles,10
mte_part,bench_power_from_ns,148399
mte_part,bench_power_to_ns,150051
mte_part,bench_record_cycles,256
mte_part,cell_area_um2,2393.2
mte_part,core_area_um2,9460.35
mte_part,die_area_um2,10336.8
mte_part,excepted_endpoints,16
mte_part,exceptions,4
mte_part,hold_slack_ns,0.008218
mte_part,period_ns,0.8
mte_part,power_mw,22.0474
mte_part,setup_slack_ns,0.073628
mte_part,synth_cells,12002
mte_part,timed_endpoints,13172
mte_part,wire_length_um,113547
mte_top,bench_columns_per_cycle,4
mte_top,bench_fail_latency_cycles,10
mte_top,bench_power_from_ns,148399
mte_top,bench_power_to_ns,150051
mte_top,bench_record_cycles,256
mte_top,cell_area_um2,3010.78
mte_top,core_area_um2,64569.5
mte_top,die_area_um2,65205.8
mte_top,excepted_endpoints,416
mte_top,exceptions,10
mte_top,hold_slack_ns,0.011388
mte_top,max_delays_ns,10.8
mte_top,period_ns,0.8
mte_top,power_mw,96.3858
mte_top,record_columns,1024
mte_top,setup_slack_ns,0.042771
mte_top,synth_cells,11907
mte_top,timed_endpoints,18874
mte_top,wire_length_um,278998
