name,figure,value
cru,bench_completions_per_cycle,5.629
cru,bench_cycles,3583
cru,bench_instructions_per_cycle,6
cru,bench_lookup_latency_cycles,4
cru,bench_reads_per_cycle,12
cru,bench_recovery_latency_cycles,3
cru,cell_area_um2,12890.1
cru,core_area_um2,29227.9
cru,die_area_um2,29986.7
cru,die_aspect,1.49809
cru,excepted_endpoints,0
cru,exceptions,1
cru,hold_slack_ns,0.007681
cru,period_ns,0.909
cru,power_mw,51.1673
cru,setup_slack_ns,0.023737
cru,synth_cells,79379
cru,timed_endpoints,48454
cru,wire_length_um,644575
cru_eco,bench_completions_per_cycle,5.629
cru_eco,bench_cycles,3583
cru_eco,bench_instructions_per_cycle,6
cru_eco,bench_lookup_latency_cycles,4
cru_eco,bench_reads_per_cycle,12
cru_eco,bench_recovery_latency_cycles,3
cru_eco,cell_area_um2,12899.3
cru_eco,core_area_um2,29227.9
cru_eco,die_area_um2,29986.7
cru_eco,die_aspect,1.49809
cru_eco,excepted_endpoints,0
cru_eco,exceptions,1
cru_eco,hold_slack_ns,0.007681
cru_eco,period_ns,0.909
cru_eco,power_mw,51.1973
cru_eco,setup_slack_ns,0.018869
cru_eco,synth_cells,81575
cru_eco,timed_endpoints,48490
cru_eco,wire_length_um,645475
