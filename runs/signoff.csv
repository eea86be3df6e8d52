name,figure,value
cru,bench_completions_per_cycle,5.629
cru,bench_cycles,3583
cru,bench_instructions_per_cycle,6
cru,bench_lookup_latency_cycles,4
cru,bench_reads_per_cycle,12
cru,bench_recovery_latency_cycles,3
cru,cell_area_um2,13133.9
cru,core_area_um2,29227.9
cru,die_area_um2,29986.7
cru,die_aspect,1.49809
cru,excepted_endpoints,0
cru,exceptions,1
cru,hold_slack_ns,0.009555
cru,period_ns,0.909
cru,power_mw,51.3649
cru,setup_slack_ns,0.064163
cru,synth_cells,79879
cru,timed_endpoints,48568
cru,wire_length_um,648428
cru_1200mhz,bench_completions_per_cycle,5.629
cru_1200mhz,bench_cycles,3583
cru_1200mhz,bench_instructions_per_cycle,6
cru_1200mhz,bench_lookup_latency_cycles,4
cru_1200mhz,bench_reads_per_cycle,12
cru_1200mhz,bench_recovery_latency_cycles,3
cru_1200mhz,cell_area_um2,13133.9
cru_1200mhz,core_area_um2,29227.9
cru_1200mhz,die_area_um2,29986.7
cru_1200mhz,die_aspect,1.49809
cru_1200mhz,excepted_endpoints,0
cru_1200mhz,exceptions,1
cru_1200mhz,hold_slack_ns,0.009555
cru_1200mhz,period_ns,0.833
cru_1200mhz,power_mw,53.8761
cru_1200mhz,setup_slack_ns,0.015658
cru_1200mhz,synth_cells,79879
cru_1200mhz,timed_endpoints,48568
cru_1200mhz,wire_length_um,648428
