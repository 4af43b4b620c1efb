name,figure,value
sdiv_bank,bench_read_latency_bank0_cycles,7
sdiv_bank,bench_read_latency_bank1_cycles,7
sdiv_bank,bench_read_latency_bank2_cycles,7
sdiv_bank,bench_read_latency_bank3_cycles,7
sdiv_bank,bench_read_latency_max_cycles,7
sdiv_bank,bench_read_latency_min_cycles,7
sdiv_bank,bench_sustained_bins_per_cycle,8
sdiv_bank,cell_area_um2,2530.04
sdiv_bank,core_area_um2,15136.7
sdiv_bank,die_area_um2,15432.9
sdiv_bank,excepted_endpoints,0
sdiv_bank,exceptions,2
sdiv_bank,hold_slack_ns,0.014384
sdiv_bank,period_ns,1
sdiv_bank,power_mw,85.3506
sdiv_bank,setup_slack_ns,0.050917
sdiv_bank,synth_cells,16263
sdiv_bank,timed_endpoints,9584
sdiv_bank,wire_length_um,155685
sdiv_engine,bench_read_latency_bank0_cycles,7
sdiv_engine,bench_read_latency_bank1_cycles,7
sdiv_engine,bench_read_latency_bank2_cycles,7
sdiv_engine,bench_read_latency_bank3_cycles,7
sdiv_engine,bench_read_latency_max_cycles,7
sdiv_engine,bench_read_latency_min_cycles,7
sdiv_engine,bench_sustained_bins_per_cycle,8
sdiv_engine,cell_area_um2,4384.56
sdiv_engine,core_area_um2,82782.1
sdiv_engine,die_area_um2,83228.4
sdiv_engine,excepted_endpoints,642
sdiv_engine,exceptions,16
sdiv_engine,hold_slack_ns,0.00295
sdiv_engine,max_delays_ns,13.1
sdiv_engine,period_ns,1
sdiv_engine,power_mw,347.321
sdiv_engine,read_latency_spread_cycles,0
sdiv_engine,setup_slack_ns,0.03006
sdiv_engine,synth_cells,21723
sdiv_engine,timed_endpoints,28966
sdiv_engine,wire_length_um,406371
