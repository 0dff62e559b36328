name,figure,value
rngcorr,bench_block_cycles,2566
rngcorr,bench_correlators,48
rngcorr,bench_phases_per_block,476.3
rngcorr,bench_replays_per_block,10
rngcorr,cell_area_um2,1.04249e+06
rngcorr,core_area_um2,2.83291e+06
rngcorr,die_area_um2,2.96872e+06
rngcorr,excepted_endpoints,18510
rngcorr,exceptions,72
rngcorr,hold_slack_ns,0.074538
rngcorr,max_delays_ns,222.613
rngcorr,period_ns,7.14
rngcorr,phases_per_correlator,9.92292
rngcorr,power_mw,20.7334
rngcorr,setup_slack_ns,1.22606
rngcorr,synth_cells,45189
rngcorr,timed_endpoints,55724
rngcorr,wire_length_um,3.77248e+06
rngcorr_160,bench_block_cycles,2566
rngcorr_160,bench_correlators,48
rngcorr_160,bench_phases_per_block,476.3
rngcorr_160,bench_replays_per_block,10
rngcorr_160,cell_area_um2,1.04249e+06
rngcorr_160,core_area_um2,2.83291e+06
rngcorr_160,die_area_um2,2.96872e+06
rngcorr_160,excepted_endpoints,18510
rngcorr_160,exceptions,72
rngcorr_160,hold_slack_ns,0.074538
rngcorr_160,max_delays_ns,220.833
rngcorr_160,period_ns,6.25
rngcorr_160,phases_per_correlator,9.92292
rngcorr_160,power_mw,22.258
rngcorr_160,setup_slack_ns,0.362762
rngcorr_160,synth_cells,45189
rngcorr_160,timed_endpoints,55724
rngcorr_160,wire_length_um,3.77248e+06
