name,figure,value
bwt_engine,bench_cycles,12631
bwt_engine,bench_refetch_cycles,5
bwt_engine,bench_segment_cycles,13178
bwt_engine,cell_area_um2,16400.5
bwt_engine,core_area_um2,53433.6
bwt_engine,die_area_um2,53433.6
bwt_engine,excepted_endpoints,1047
bwt_engine,exceptions,11
bwt_engine,hold_slack_ns,0.011544
bwt_engine,max_delays_ns,11.176
bwt_engine,period_ns,1.176
bwt_engine,power_mw,79.691
bwt_engine,setup_slack_ns,0.101683
bwt_engine,synth_cells,97089
bwt_engine,timed_endpoints,85552
bwt_engine,wire_length_um,1.11708e+06
bwt_engine_eco1,bench_cycles,12631
bwt_engine_eco1,bench_refetch_cycles,5
bwt_engine_eco1,bench_segment_cycles,13178
bwt_engine_eco1,cell_area_um2,16461.5
bwt_engine_eco1,core_area_um2,53433.6
bwt_engine_eco1,die_area_um2,53433.6
bwt_engine_eco1,excepted_endpoints,1047
bwt_engine_eco1,exceptions,11
bwt_engine_eco1,hold_slack_ns,0.011544
bwt_engine_eco1,max_delays_ns,11.176
bwt_engine_eco1,period_ns,1.176
bwt_engine_eco1,power_mw,79.7516
bwt_engine_eco1,setup_slack_ns,0.101683
bwt_engine_eco1,synth_cells,97884
bwt_engine_eco1,timed_endpoints,85808
bwt_engine_eco1,wire_length_um,1.13186e+06
bwt_engine_eco2,bench_cycles,12631
bwt_engine_eco2,bench_refetch_cycles,5
bwt_engine_eco2,bench_reset_access_waits,4
bwt_engine_eco2,bench_segment_cycles,13178
bwt_engine_eco2,bench_served_setup_edge,5
bwt_engine_eco2,cell_area_um2,16468.8
bwt_engine_eco2,core_area_um2,53433.6
bwt_engine_eco2,die_area_um2,53433.6
bwt_engine_eco2,excepted_endpoints,1050
bwt_engine_eco2,exceptions,11
bwt_engine_eco2,hold_slack_ns,0.011461
bwt_engine_eco2,max_delays_ns,11.176
bwt_engine_eco2,period_ns,1.176
bwt_engine_eco2,power_mw,79.7564
bwt_engine_eco2,setup_slack_ns,0.101683
bwt_engine_eco2,synth_cells,98178
bwt_engine_eco2,timed_endpoints,85828
bwt_engine_eco2,wire_length_um,1.13473e+06
bwt_engine_eco3,bench_cycles,12631
bwt_engine_eco3,bench_refetch_cycles,5
bwt_engine_eco3,bench_reset_access_waits,4
bwt_engine_eco3,bench_segment_cycles,13178
bwt_engine_eco3,bench_served_setup_edge,5
bwt_engine_eco3,cell_area_um2,16470.3
bwt_engine_eco3,core_area_um2,53433.6
bwt_engine_eco3,die_area_um2,53433.6
bwt_engine_eco3,excepted_endpoints,1053
bwt_engine_eco3,exceptions,11
bwt_engine_eco3,hold_slack_ns,0.011657
bwt_engine_eco3,max_delays_ns,11.176
bwt_engine_eco3,period_ns,1.176
bwt_engine_eco3,power_mw,79.7568
bwt_engine_eco3,setup_slack_ns,0.101683
bwt_engine_eco3,synth_cells,97851
bwt_engine_eco3,timed_endpoints,85840
bwt_engine_eco3,wire_length_um,1.13476e+06
