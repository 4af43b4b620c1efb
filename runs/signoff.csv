name,figure,value
sdiv_bank,bench_read_latency_bank0_cycles,7
sdiv_bank,bench_read_latency_bank1_cycles,7
sdiv_bank,bench_read_latency_bank2_cycles,7
sdiv_bank,bench_read_latency_bank3_cycles,7
sdiv_bank,bench_read_latency_max_cycles,7
sdiv_bank,bench_read_latency_min_cycles,7
sdiv_bank,bench_sustained_bins_per_cycle,8
sdiv_bank,cell_area_um2,2507.21
sdiv_bank,core_area_um2,15136.7
sdiv_bank,die_area_um2,15432.9
sdiv_bank,excepted_endpoints,0
sdiv_bank,exceptions,2
sdiv_bank,hold_slack_ns,0.011199
sdiv_bank,period_ns,1
sdiv_bank,power_mw,85.3296
sdiv_bank,setup_slack_ns,0.089016
sdiv_bank,synth_cells,16263
sdiv_bank,timed_endpoints,9584
sdiv_bank,wire_length_um,155175
