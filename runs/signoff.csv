name,figure,value
asd_fe,bench_cycles,15886
asd_fe,bench_egress_per_cycle,1
asd_fe,bench_flag_latency_cycles,13
asd_fe,bench_ingress_per_cycle,1
asd_fe,cell_area_um2,5225.03
asd_fe,core_area_um2,7441.17
asd_fe,die_area_um2,8188.13
asd_fe,excepted_endpoints,0
asd_fe,exceptions,2
asd_fe,hold_slack_ns,-0.025707
asd_fe,period_ns,1.04
asd_fe,power_mw,6.43354
asd_fe,setup_slack_ns,-0.041702
asd_fe,synth_cells,20481
asd_fe,timed_endpoints,33956
asd_fe,wire_length_um,291139
asd_row,bench_cycles,15886
asd_row,bench_egress_per_cycle,1
asd_row,bench_flag_latency_cycles,13
asd_row,bench_ingress_per_cycle,1
asd_row,cell_area_um2,3427.95
asd_row,core_area_um2,12291.1
asd_row,die_area_um2,12694.2
asd_row,excepted_endpoints,0
asd_row,exceptions,2
asd_row,hold_slack_ns,-0.041159
asd_row,period_ns,1.04
asd_row,power_mw,84.4261
asd_row,setup_slack_ns,-0.007095
asd_row,synth_cells,23061
asd_row,timed_endpoints,15122
asd_row,wire_length_um,200869
asd_top,bench_cycles,15886
asd_top,bench_egress_per_cycle,1
asd_top,bench_flag_latency_cycles,13
asd_top,bench_ingress_per_cycle,1
asd_top,cell_area_um2,1645.88
asd_top,core_area_um2,74368.5
asd_top,die_area_um2,75322.9
asd_top,excepted_endpoints,830
asd_top,exceptions,20
asd_top,hold_slack_ns,-0.050396
asd_top,max_delays_ns,11.04
asd_top,period_ns,1.04
asd_top,power_mw,346.307
asd_top,setup_slack_ns,-0.006349
asd_top,synth_cells,6887
asd_top,timed_endpoints,13112
asd_top,wire_length_um,232054
