name,figure,value
sts_fpv,bench_result_latency_cycles,286
sts_fpv,cell_area_um2,634637
sts_fpv,core_area_um2,3.15061e+06
sts_fpv,die_area_um2,3.23597e+06
sts_fpv,excepted_endpoints,598
sts_fpv,exceptions,18
sts_fpv,hold_slack_ns,0.064567
sts_fpv,max_delays_ns,18.019
sts_fpv,period_ns,12.019
sts_fpv,power_mw,115.27
sts_fpv,setup_slack_ns,0.728364
sts_fpv,synth_cells,39243
sts_fpv,timed_endpoints,53572
sts_fpv,wire_length_um,2.74453e+06
sts_fpv_b0,bench_result_latency_cycles,286
sts_fpv_b0,cell_area_um2,641275
sts_fpv_b0,core_area_um2,2.90351e+06
sts_fpv_b0,die_area_um2,2.98686e+06
sts_fpv_b0,excepted_endpoints,598
sts_fpv_b0,exceptions,18
sts_fpv_b0,hold_slack_ns,0.100757
sts_fpv_b0,max_delays_ns,18.019
sts_fpv_b0,period_ns,12.019
sts_fpv_b0,power_mw,117.313
sts_fpv_b0,setup_slack_ns,0.335301
sts_fpv_b0,synth_cells,39243
sts_fpv_b0,timed_endpoints,53606
sts_fpv_b0,wire_length_um,2.929e+06
sts_fpv_b0_eco1,bench_result_latency_cycles,286
sts_fpv_b0_eco1,cell_area_um2,642165
sts_fpv_b0_eco1,core_area_um2,2.90351e+06
sts_fpv_b0_eco1,die_area_um2,2.98686e+06
sts_fpv_b0_eco1,excepted_endpoints,598
sts_fpv_b0_eco1,exceptions,18
sts_fpv_b0_eco1,hold_slack_ns,0.100554
sts_fpv_b0_eco1,max_delays_ns,18.019
sts_fpv_b0_eco1,period_ns,12.019
sts_fpv_b0_eco1,power_mw,117.4
sts_fpv_b0_eco1,setup_slack_ns,0.33222
sts_fpv_b0_eco1,synth_cells,39138
sts_fpv_b0_eco1,timed_endpoints,53666
sts_fpv_b0_eco1,wire_length_um,2.94042e+06
sts_fpv_eco1,bench_result_latency_cycles,286
sts_fpv_eco1,cell_area_um2,635518
sts_fpv_eco1,core_area_um2,3.15061e+06
sts_fpv_eco1,die_area_um2,3.23597e+06
sts_fpv_eco1,excepted_endpoints,598
sts_fpv_eco1,exceptions,18
sts_fpv_eco1,hold_slack_ns,0.100521
sts_fpv_eco1,max_delays_ns,18.019
sts_fpv_eco1,period_ns,12.019
sts_fpv_eco1,power_mw,115.353
sts_fpv_eco1,setup_slack_ns,0.73107
sts_fpv_eco1,synth_cells,39138
sts_fpv_eco1,timed_endpoints,53632
sts_fpv_eco1,wire_length_um,2.75629e+06
