name,figure,value
mte_part,bench_columns_per_cycle,4
mte_part,bench_fail_latency_cycles,10
mte_part,bench_power_from_ns,148410
mte_part,bench_power_to_ns,150244
mte_part,bench_record_cycles,256
mte_part,cell_area_um2,2301.76
mte_part,core_area_um2,9460.35
mte_part,die_area_um2,10336.8
mte_part,excepted_endpoints,0
mte_part,exceptions,2
mte_part,hold_slack_ns,0.008864
mte_part,period_ns,0.8889
mte_part,power_mw,18.4106
mte_part,setup_slack_ns,0.030884
mte_part,synth_cells,11956
mte_part,timed_endpoints,13188
mte_part,wire_length_um,102280
