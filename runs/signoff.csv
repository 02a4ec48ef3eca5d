name,figure,value
asd_fe,bench_cycles,15886
asd_fe,bench_egress_per_cycle,1
asd_fe,bench_flag_latency_cycles,13
asd_fe,bench_ingress_per_cycle,1
asd_fe,cell_area_um2,5105.61
asd_fe,core_area_um2,8893.1
asd_fe,die_area_um2,9643.8
asd_fe,excepted_endpoints,0
asd_fe,exceptions,2
asd_fe,hold_slack_ns,0.005079
asd_fe,period_ns,1.04
asd_fe,power_mw,7.70404
asd_fe,setup_slack_ns,0.00994
asd_fe,synth_cells,20437
asd_fe,timed_endpoints,33956
asd_fe,wire_length_um,282268
asd_fe_eco,bench_cycles,15886
asd_fe_eco,bench_egress_per_cycle,1
asd_fe_eco,bench_flag_latency_cycles,13
asd_fe_eco,bench_ingress_per_cycle,1
asd_fe_eco,cell_area_um2,5105.61
asd_fe_eco,core_area_um2,8893.1
asd_fe_eco,die_area_um2,9643.8
asd_fe_eco,excepted_endpoints,0
asd_fe_eco,exceptions,2
asd_fe_eco,hold_slack_ns,0.005079
asd_fe_eco,period_ns,1
asd_fe_eco,power_mw,8.01114
asd_fe_eco,setup_slack_ns,0.005327
asd_fe_eco,synth_cells,20437
asd_fe_eco,timed_endpoints,33956
asd_fe_eco,wire_length_um,282268
asd_row,bench_cycles,15886
asd_row,bench_egress_per_cycle,1
asd_row,bench_flag_latency_cycles,13
asd_row,bench_ingress_per_cycle,1
asd_row,cell_area_um2,3386.15
asd_row,core_area_um2,12291.1
asd_row,die_area_um2,12694.2
asd_row,excepted_endpoints,0
asd_row,exceptions,2
asd_row,hold_slack_ns,0.005017
asd_row,period_ns,1.04
asd_row,power_mw,85.2565
asd_row,setup_slack_ns,0.010709
asd_row,synth_cells,23013
asd_row,timed_endpoints,15126
asd_row,wire_length_um,196453
asd_row_eco,bench_cycles,15886
asd_row_eco,bench_egress_per_cycle,1
asd_row_eco,bench_flag_latency_cycles,13
asd_row_eco,bench_ingress_per_cycle,1
asd_row_eco,cell_area_um2,3387.75
asd_row_eco,core_area_um2,12291.1
asd_row_eco,die_area_um2,12694.2
asd_row_eco,excepted_endpoints,0
asd_row_eco,exceptions,2
asd_row_eco,hold_slack_ns,0.004974
asd_row_eco,period_ns,1
asd_row_eco,power_mw,87.8856
asd_row_eco,setup_slack_ns,0.001555
asd_row_eco,synth_cells,23013
asd_row_eco,timed_endpoints,15126
asd_row_eco,wire_length_um,196522
asd_top,bench_cycles,15886
asd_top,bench_egress_per_cycle,1
asd_top,bench_flag_latency_cycles,13
asd_top,bench_ingress_per_cycle,1
asd_top,cell_area_um2,1491.99
asd_top,core_area_um2,74368.5
asd_top,die_area_um2,75322.9
asd_top,excepted_endpoints,830
asd_top,exceptions,20
asd_top,hold_slack_ns,0.010001
asd_top,max_delays_ns,11.04
asd_top,period_ns,1.04
asd_top,power_mw,349.796
asd_top,setup_slack_ns,0.009893
asd_top,synth_cells,6949
asd_top,timed_endpoints,13116
asd_top,wire_length_um,123572
asd_top_eco,bench_cycles,15886
asd_top_eco,bench_egress_per_cycle,1
asd_top_eco,bench_flag_latency_cycles,13
asd_top_eco,bench_ingress_per_cycle,1
asd_top_eco,cell_area_um2,1492.07
asd_top_eco,core_area_um2,74368.5
asd_top_eco,die_area_um2,75322.9
asd_top_eco,excepted_endpoints,830
asd_top_eco,exceptions,20
asd_top_eco,hold_slack_ns,0.008529
asd_top_eco,max_delays_ns,11
asd_top_eco,period_ns,1
asd_top_eco,power_mw,360.661
asd_top_eco,setup_slack_ns,0.008508
asd_top_eco,synth_cells,6949
asd_top_eco,timed_endpoints,13116
asd_top_eco,wire_length_um,123573
