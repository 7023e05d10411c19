name,figure,value
sts_fpv,bench_result_latency_cycles,234
sts_fpv,cell_area_um2,635743
sts_fpv,core_area_um2,3.17934e+06
sts_fpv,die_area_um2,3.26657e+06
sts_fpv,excepted_endpoints,600
sts_fpv,exceptions,18
sts_fpv,hold_slack_ns,0.100281
sts_fpv,max_delays_ns,18.019
sts_fpv,period_ns,12.019
sts_fpv,power_mw,115.139
sts_fpv,setup_slack_ns,0.323039
sts_fpv,synth_cells,39767
sts_fpv,timed_endpoints,54487
sts_fpv,wire_length_um,2.78529e+06
sts_fpv_b0,bench_result_latency_cycles,234
sts_fpv_b0,cell_area_um2,647570
sts_fpv_b0,core_area_um2,2.93106e+06
sts_fpv_b0,die_area_um2,3.01628e+06
sts_fpv_b0,excepted_endpoints,600
sts_fpv_b0,exceptions,18
sts_fpv_b0,hold_slack_ns,0.10014
sts_fpv_b0,max_delays_ns,18.019
sts_fpv_b0,period_ns,12.019
sts_fpv_b0,power_mw,116.698
sts_fpv_b0,setup_slack_ns,0.534667
sts_fpv_b0,synth_cells,39767
sts_fpv_b0,timed_endpoints,54491
sts_fpv_b0,wire_length_um,2.95593e+06
