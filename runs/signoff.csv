name,figure,value
acs_pair,cell_area_um2,261114
acs_pair,core_area_um2,1.05462e+06
acs_pair,die_area_um2,1.09911e+06
acs_pair,excepted_endpoints,2926
acs_pair,exceptions,8
acs_pair,hold_slack_ns,0.063817
acs_pair,max_delays_ns,50
acs_pair,period_ns,10
acs_pair,power_mw,20.2512
acs_pair,setup_slack_ns,0.596656
acs_pair,synth_cells,17524
acs_pair,timed_endpoints,7955
acs_pair,wire_length_um,777375
acs_pair_111,cell_area_um2,260764
acs_pair_111,core_area_um2,1.05462e+06
acs_pair_111,die_area_um2,1.09911e+06
acs_pair_111,excepted_endpoints,2918
acs_pair_111,exceptions,8
acs_pair_111,hold_slack_ns,0.065787
acs_pair_111,max_delays_ns,49
acs_pair_111,period_ns,9
acs_pair_111,power_mw,19.9913
acs_pair_111,setup_slack_ns,0.383884
acs_pair_111,synth_cells,17524
acs_pair_111,timed_endpoints,7951
acs_pair_111,wire_length_um,763515
elias_acs,bench_idle_end_ns,6.9161e+06
elias_acs,bench_idle_start_ns,3.1871e+06
elias_acs,bench_load_end_ns,1.3056e+06
elias_acs,bench_load_start_ns,919910
elias_acs,bench_sweep_cycles,528
elias_acs,cell_area_um2,597450
elias_acs,core_area_um2,5.8889e+06
elias_acs,die_area_um2,6.0877e+06
elias_acs,excepted_endpoints,8042
elias_acs,exceptions,10
elias_acs,hold_slack_ns,0.045889
elias_acs,max_delays_ns,50
elias_acs,period_ns,10
elias_acs,power_mw,86.116
elias_acs,setup_slack_ns,1.2935
elias_acs,synth_cells,30696
elias_acs,timed_endpoints,26022
elias_acs,wire_length_um,1.8017e+06
elias_acs_111,bench_idle_end_ns,6.91607e+06
elias_acs_111,bench_idle_start_ns,3.14867e+06
elias_acs_111,bench_load_end_ns,1.26307e+06
elias_acs_111,bench_load_start_ns,919873
elias_acs_111,bench_sweep_cycles,528
elias_acs_111,cell_area_um2,598707
elias_acs_111,core_area_um2,5.88888e+06
elias_acs_111,die_area_um2,6.08766e+06
elias_acs_111,excepted_endpoints,8054
elias_acs_111,exceptions,10
elias_acs_111,hold_slack_ns,0.050788
elias_acs_111,max_delays_ns,49
elias_acs_111,period_ns,9
elias_acs_111,power_mw,85.214
elias_acs_111,setup_slack_ns,0.60779
elias_acs_111,synth_cells,30803
elias_acs_111,timed_endpoints,26058
elias_acs_111,wire_length_um,1.81952e+06
elias_acs_flush,bench_idle_end_ns,6.91611e+06
elias_acs_flush,bench_idle_start_ns,3.18708e+06
elias_acs_flush,bench_load_end_ns,1.3056e+06
elias_acs_flush,bench_load_start_ns,919914
elias_acs_flush,bench_sweep_cycles,528
elias_acs_flush,cell_area_um2,605329
elias_acs_flush,core_area_um2,5.88888e+06
elias_acs_flush,die_area_um2,6.08766e+06
elias_acs_flush,excepted_endpoints,8056
elias_acs_flush,exceptions,10
elias_acs_flush,hold_slack_ns,0.049931
elias_acs_flush,max_delays_ns,50
elias_acs_flush,period_ns,10
elias_acs_flush,power_mw,86.2238
elias_acs_flush,setup_slack_ns,1.05851
elias_acs_flush,synth_cells,30921
elias_acs_flush,timed_endpoints,26060
elias_acs_flush,wire_length_um,1.82666e+06
elias_acs_rejects,bench_idle_end_ns,6.91611e+06
elias_acs_rejects,bench_idle_start_ns,3.18708e+06
elias_acs_rejects,bench_load_end_ns,1.3056e+06
elias_acs_rejects,bench_load_start_ns,919914
elias_acs_rejects,bench_sweep_cycles,528
elias_acs_rejects,cell_area_um2,599743
elias_acs_rejects,core_area_um2,5.88888e+06
elias_acs_rejects,die_area_um2,6.08766e+06
elias_acs_rejects,excepted_endpoints,8054
elias_acs_rejects,exceptions,10
elias_acs_rejects,hold_slack_ns,0.046349
elias_acs_rejects,max_delays_ns,50
elias_acs_rejects,period_ns,10
elias_acs_rejects,power_mw,86.1228
elias_acs_rejects,setup_slack_ns,1.29538
elias_acs_rejects,synth_cells,30803
elias_acs_rejects,timed_endpoints,26058
elias_acs_rejects,wire_length_um,1.82289e+06
