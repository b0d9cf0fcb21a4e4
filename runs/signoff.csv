name,figure,value
brg,bench_read_mbps,193.8
brg,bench_workload_mbps,175
brg,bench_wready_latency,6
brg,bench_wready_pin_ns,138.8
brg,bench_write_mbps,192.7
brg,cell_area_um2,1.20634e+06
brg,core_area_um2,4.73428e+06
brg,die_area_um2,8.34054e+06
brg,excepted_endpoints,11019
brg,exceptions,24
brg,hold_slack_ns,0.056948
brg,max_delays_ns,8
brg,period_ns,8.333
brg,power_mw,152.172
brg,setup_slack_ns,0.12632
brg,synth_cells,49358
brg,timed_endpoints,76889
brg,wire_length_um,4.3504e+06
brg_2_1,bench_read_mbps,193.8
brg_2_1,bench_workload_mbps,175
brg_2_1,bench_wready_latency,6
brg_2_1,bench_wready_pin_ns,148.8
brg_2_1,bench_write_mbps,192.7
brg_2_1,cell_area_um2,1.19444e+06
brg_2_1,core_area_um2,4.73428e+06
brg_2_1,die_area_um2,8.34054e+06
brg_2_1,excepted_endpoints,10891
brg_2_1,exceptions,24
brg_2_1,hold_slack_ns,0.057434
brg_2_1,max_delays_ns,8
brg_2_1,period_ns,8.333
brg_2_1,power_mw,151.168
brg_2_1,setup_slack_ns,0.228372
brg_2_1,synth_cells,49577
brg_2_1,timed_endpoints,76334
brg_2_1,wire_length_um,4.28113e+06
