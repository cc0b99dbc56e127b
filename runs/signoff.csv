name,figure,value
trofa_fsync,bench_carriers,7
trofa_fsync,bench_latency_cycles,21
trofa_fsync,bench_throughput_mbps,1680
trofa_fsync,cell_area_um2,715935
trofa_fsync,core_area_um2,3.22637e+06
trofa_fsync,die_area_um2,3.28951e+06
trofa_fsync,excepted_endpoints,206
trofa_fsync,exceptions,10
trofa_fsync,hold_slack_ns,0.017196
trofa_fsync,max_delays_ns,12.3333
trofa_fsync,period_ns,8.3333
trofa_fsync,power_mw,28.7429
trofa_fsync,setup_slack_ns,0.931697
trofa_fsync,synth_cells,32004
trofa_fsync,throughput_per_carrier_mbps,240
trofa_fsync,timed_endpoints,37692
trofa_fsync,wire_length_um,2.19265e+06
