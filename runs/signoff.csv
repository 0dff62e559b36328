name,figure,value
rngcorr,bench_block_cycles,2566
rngcorr,bench_correlators,48
rngcorr,bench_phases_per_block,476.3
rngcorr,bench_replays_per_block,10
rngcorr,cell_area_um2,1.0027e+06
rngcorr,core_area_um2,2.83291e+06
rngcorr,die_area_um2,2.96872e+06
rngcorr,excepted_endpoints,17558
rngcorr,exceptions,72
rngcorr,hold_slack_ns,0.076875
rngcorr,max_delays_ns,222.613
rngcorr,period_ns,7.14
rngcorr,phases_per_correlator,9.92292
rngcorr,power_mw,41.5886
rngcorr,setup_slack_ns,0.825477
rngcorr,synth_cells,44055
rngcorr,timed_endpoints,52926
rngcorr,wire_length_um,3.75388e+06
rngcorr-rev02,bench_block_cycles,2566
rngcorr-rev02,bench_correlators,48
rngcorr-rev02,bench_phases_per_block,476.3
rngcorr-rev02,bench_replays_per_block,10
rngcorr-rev02,cell_area_um2,1.0027e+06
rngcorr-rev02,core_area_um2,2.83291e+06
rngcorr-rev02,die_area_um2,2.96872e+06
rngcorr-rev02,excepted_endpoints,17558
rngcorr-rev02,exceptions,72
rngcorr-rev02,hold_slack_ns,0.076875
rngcorr-rev02,max_delays_ns,222.613
rngcorr-rev02,period_ns,7.14
rngcorr-rev02,phases_per_correlator,9.92292
rngcorr-rev02,power_mw,41.5981
rngcorr-rev02,setup_slack_ns,0.825477
rngcorr-rev02,synth_cells,44031
rngcorr-rev02,timed_endpoints,52934
rngcorr-rev02,wire_length_um,3.75797e+06
