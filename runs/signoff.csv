name,figure,value
balalaika_tgr,bench_iteration_cycles,512
balalaika_tgr,cell_area_um2,11478.7
balalaika_tgr,core_area_um2,43536.2
balalaika_tgr,die_area_um2,44231.6
balalaika_tgr,excepted_endpoints,5628
balalaika_tgr,exceptions,12
balalaika_tgr,hold_slack_ns,0.003921
balalaika_tgr,max_delays_ns,12.817
balalaika_tgr,period_ns,0.941
balalaika_tgr,power_mw,124.383
balalaika_tgr,setup_slack_ns,0.01009
balalaika_tgr,synth_cells,62979
balalaika_tgr,timed_endpoints,56712
balalaika_tgr,wire_length_um,829442
balalaika_tgr_eco1,bench_iteration_cycles,512
balalaika_tgr_eco1,cell_area_um2,11491.6
balalaika_tgr_eco1,core_area_um2,43536.2
balalaika_tgr_eco1,die_area_um2,44231.6
balalaika_tgr_eco1,excepted_endpoints,5710
balalaika_tgr_eco1,exceptions,12
balalaika_tgr_eco1,hold_slack_ns,0.003101
balalaika_tgr_eco1,max_delays_ns,12.817
balalaika_tgr_eco1,period_ns,0.941
balalaika_tgr_eco1,power_mw,124.407
balalaika_tgr_eco1,setup_slack_ns,0.01009
balalaika_tgr_eco1,synth_cells,62574
balalaika_tgr_eco1,timed_endpoints,56750
balalaika_tgr_eco1,wire_length_um,830193
balalaika_tgr_eco2,bench_iteration_cycles,512
balalaika_tgr_eco2,cell_area_um2,11379.2
balalaika_tgr_eco2,core_area_um2,43536.2
balalaika_tgr_eco2,die_area_um2,44231.6
balalaika_tgr_eco2,excepted_endpoints,5300
balalaika_tgr_eco2,exceptions,12
balalaika_tgr_eco2,hold_slack_ns,0.003335
balalaika_tgr_eco2,max_delays_ns,12.817
balalaika_tgr_eco2,period_ns,0.941
balalaika_tgr_eco2,power_mw,123.707
balalaika_tgr_eco2,setup_slack_ns,0.010836
balalaika_tgr_eco2,synth_cells,61755
balalaika_tgr_eco2,timed_endpoints,56396
balalaika_tgr_eco2,wire_length_um,826307
