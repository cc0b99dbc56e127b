name,figure,value
trofa_fsync,bench_carriers,6
trofa_fsync,bench_latency_cycles,21
trofa_fsync,bench_throughput_mbps,1440
trofa_fsync,cell_area_um2,620278
trofa_fsync,core_area_um2,2.77734e+06
trofa_fsync,die_area_um2,2.83594e+06
trofa_fsync,excepted_endpoints,188
trofa_fsync,exceptions,10
trofa_fsync,hold_slack_ns,0.042051
trofa_fsync,max_delays_ns,12.3333
trofa_fsync,period_ns,8.3333
trofa_fsync,power_mw,25.5574
trofa_fsync,setup_slack_ns,0.540197
trofa_fsync,synth_cells,26834
trofa_fsync,throughput_per_carrier_mbps,240
trofa_fsync,timed_endpoints,32790
trofa_fsync,wire_length_um,2.45706e+06
trofa_fsync-eco,bench_carriers,6
trofa_fsync-eco,bench_latency_cycles,21
trofa_fsync-eco,bench_throughput_mbps,1440
trofa_fsync-eco,cell_area_um2,629138
trofa_fsync-eco,core_area_um2,2.77734e+06
trofa_fsync-eco,die_area_um2,2.83594e+06
trofa_fsync-eco,excepted_endpoints,188
trofa_fsync-eco,exceptions,10
trofa_fsync-eco,hold_slack_ns,0.043843
trofa_fsync-eco,max_delays_ns,12.3333
trofa_fsync-eco,period_ns,8.3333
trofa_fsync-eco,power_mw,25.6323
trofa_fsync-eco,setup_slack_ns,0.537919
trofa_fsync-eco,synth_cells,27119
trofa_fsync-eco,throughput_per_carrier_mbps,240
trofa_fsync-eco,timed_endpoints,32826
trofa_fsync-eco,wire_length_um,2.57366e+06
trofa_fsync-eco12,bench_carriers,6
trofa_fsync-eco12,bench_latency_cycles,21
trofa_fsync-eco12,bench_throughput_mbps,1440
trofa_fsync-eco12,cell_area_um2,629138
trofa_fsync-eco12,core_area_um2,2.77734e+06
trofa_fsync-eco12,die_area_um2,2.83594e+06
trofa_fsync-eco12,excepted_endpoints,188
trofa_fsync-eco12,exceptions,10
trofa_fsync-eco12,hold_slack_ns,0.043842
trofa_fsync-eco12,max_delays_ns,12.3333
trofa_fsync-eco12,period_ns,8.3333
trofa_fsync-eco12,power_mw,25.6323
trofa_fsync-eco12,setup_slack_ns,0.537919
trofa_fsync-eco12,synth_cells,27142
trofa_fsync-eco12,throughput_per_carrier_mbps,240
trofa_fsync-eco12,timed_endpoints,32826
trofa_fsync-eco12,wire_length_um,2.5741e+06
trofa_fsync-eco13,bench_carriers,6
trofa_fsync-eco13,bench_drain_ahead_gap_cycles,0
trofa_fsync-eco13,bench_drain_cut_first_gap_cycles,0
trofa_fsync-eco13,bench_drain_gap_cycles,0
trofa_fsync-eco13,bench_drain_join_leave_gap_cycles,0
trofa_fsync-eco13,bench_drain_l256_gap_cycles,0
trofa_fsync-eco13,bench_drain_l64_gap_cycles,0
trofa_fsync-eco13,bench_drain_lead_cut_gap_cycles,0
trofa_fsync-eco13,bench_drain_lead_cut_rev_gap_cycles,0
trofa_fsync-eco13,bench_drain_overrun_gap_cycles,0
trofa_fsync-eco13,bench_drain_overrun_skew_gap_cycles,0
trofa_fsync-eco13,bench_drain_resync_gap_cycles,0
trofa_fsync-eco13,bench_drain_skew_gap_cycles,0
trofa_fsync-eco13,bench_latency_cycles,21
trofa_fsync-eco13,bench_throughput_mbps,1440
trofa_fsync-eco13,cell_area_um2,654013
trofa_fsync-eco13,core_area_um2,2.77734e+06
trofa_fsync-eco13,die_area_um2,2.83594e+06
trofa_fsync-eco13,excepted_endpoints,188
trofa_fsync-eco13,exceptions,10
trofa_fsync-eco13,hold_slack_ns,0.045445
trofa_fsync-eco13,max_delays_ns,12.3333
trofa_fsync-eco13,period_ns,8.3333
trofa_fsync-eco13,power_mw,26.207
trofa_fsync-eco13,setup_slack_ns,0.452778
trofa_fsync-eco13,synth_cells,28817
trofa_fsync-eco13,throughput_per_carrier_mbps,240
trofa_fsync-eco13,timed_endpoints,33300
trofa_fsync-eco13,wire_length_um,2.79498e+06
trofa_fsync-eco14,bench_carriers,6
trofa_fsync-eco14,bench_drain_ahead_gap_cycles,0
trofa_fsync-eco14,bench_drain_cut_first_gap_cycles,0
trofa_fsync-eco14,bench_drain_gap_cycles,0
trofa_fsync-eco14,bench_drain_join_leave_gap_cycles,0
trofa_fsync-eco14,bench_drain_l256_gap_cycles,0
trofa_fsync-eco14,bench_drain_l64_gap_cycles,0
trofa_fsync-eco14,bench_drain_lead_cut_gap_cycles,0
trofa_fsync-eco14,bench_drain_lead_cut_rev_gap_cycles,0
trofa_fsync-eco14,bench_drain_overrun_gap_cycles,0
trofa_fsync-eco14,bench_drain_overrun_skew_gap_cycles,0
trofa_fsync-eco14,bench_drain_resync_gap_cycles,0
trofa_fsync-eco14,bench_drain_skew_gap_cycles,0
trofa_fsync-eco14,bench_latency_cycles,21
trofa_fsync-eco14,bench_throughput_mbps,1440
trofa_fsync-eco14,cell_area_um2,654200
trofa_fsync-eco14,core_area_um2,2.77734e+06
trofa_fsync-eco14,die_area_um2,2.83594e+06
trofa_fsync-eco14,excepted_endpoints,188
trofa_fsync-eco14,exceptions,10
trofa_fsync-eco14,hold_slack_ns,0.045445
trofa_fsync-eco14,max_delays_ns,12.3333
trofa_fsync-eco14,period_ns,8.3333
trofa_fsync-eco14,power_mw,26.2073
trofa_fsync-eco14,setup_slack_ns,0.452778
trofa_fsync-eco14,synth_cells,29020
trofa_fsync-eco14,throughput_per_carrier_mbps,240
trofa_fsync-eco14,timed_endpoints,33300
trofa_fsync-eco14,wire_length_um,2.79638e+06
trofa_fsync-eco15,bench_carriers,6
trofa_fsync-eco15,bench_drain_ahead_gap_cycles,0
trofa_fsync-eco15,bench_drain_cut_first_gap_cycles,0
trofa_fsync-eco15,bench_drain_gap_cycles,0
trofa_fsync-eco15,bench_drain_join_leave_gap_cycles,0
trofa_fsync-eco15,bench_drain_l256_gap_cycles,0
trofa_fsync-eco15,bench_drain_l64_gap_cycles,0
trofa_fsync-eco15,bench_drain_lead_cut_gap_cycles,0
trofa_fsync-eco15,bench_drain_lead_cut_rev_gap_cycles,0
trofa_fsync-eco15,bench_drain_overrun_gap_cycles,0
trofa_fsync-eco15,bench_drain_overrun_skew_gap_cycles,0
trofa_fsync-eco15,bench_drain_resync_gap_cycles,0
trofa_fsync-eco15,bench_drain_skew_gap_cycles,0
trofa_fsync-eco15,bench_latency_cycles,21
trofa_fsync-eco15,bench_throughput_mbps,1440
trofa_fsync-eco15,cell_area_um2,657609
trofa_fsync-eco15,core_area_um2,2.77734e+06
trofa_fsync-eco15,die_area_um2,2.83594e+06
trofa_fsync-eco15,excepted_endpoints,188
trofa_fsync-eco15,exceptions,10
trofa_fsync-eco15,hold_slack_ns,0.045446
trofa_fsync-eco15,max_delays_ns,12.3333
trofa_fsync-eco15,period_ns,8.3333
trofa_fsync-eco15,power_mw,26.381
trofa_fsync-eco15,setup_slack_ns,0.315779
trofa_fsync-eco15,synth_cells,29004
trofa_fsync-eco15,throughput_per_carrier_mbps,240
trofa_fsync-eco15,timed_endpoints,33408
trofa_fsync-eco15,wire_length_um,2.83172e+06
trofa_fsync8,bench_carriers,8
trofa_fsync8,bench_latency_cycles,21
trofa_fsync8,bench_throughput_mbps,1920
trofa_fsync8,cell_area_um2,785833
trofa_fsync8,core_area_um2,3.60273e+06
trofa_fsync8,die_area_um2,3.66942e+06
trofa_fsync8,excepted_endpoints,224
trofa_fsync8,exceptions,10
trofa_fsync8,hold_slack_ns,0.058837
trofa_fsync8,max_delays_ns,12.3333
trofa_fsync8,period_ns,8.3333
trofa_fsync8,power_mw,25.0228
trofa_fsync8,setup_slack_ns,0.594794
trofa_fsync8,synth_cells,29252
trofa_fsync8,throughput_per_carrier_mbps,240
trofa_fsync8,timed_endpoints,43734
trofa_fsync8,wire_length_um,3.13612e+06
trofa_fsync8-eco22,bench_carriers,8
trofa_fsync8-eco22,bench_latency_cycles,21
trofa_fsync8-eco22,bench_throughput_mbps,1920
trofa_fsync8-eco22,cell_area_um2,785833
trofa_fsync8-eco22,core_area_um2,3.60273e+06
trofa_fsync8-eco22,die_area_um2,3.66942e+06
trofa_fsync8-eco22,excepted_endpoints,224
trofa_fsync8-eco22,exceptions,10
trofa_fsync8-eco22,hold_slack_ns,0.058837
trofa_fsync8-eco22,max_delays_ns,12.3333
trofa_fsync8-eco22,period_ns,8.3333
trofa_fsync8-eco22,power_mw,25.0227
trofa_fsync8-eco22,setup_slack_ns,0.594794
trofa_fsync8-eco22,synth_cells,29432
trofa_fsync8-eco22,throughput_per_carrier_mbps,240
trofa_fsync8-eco22,timed_endpoints,43734
trofa_fsync8-eco22,wire_length_um,3.13684e+06
trofa_fsync8-eco23,bench_carriers,8
trofa_fsync8-eco23,bench_drain_ahead_gap_cycles,0
trofa_fsync8-eco23,bench_drain_cut_first_gap_cycles,0
trofa_fsync8-eco23,bench_drain_gap_cycles,0
trofa_fsync8-eco23,bench_drain_join_leave_gap_cycles,0
trofa_fsync8-eco23,bench_drain_l256_gap_cycles,0
trofa_fsync8-eco23,bench_drain_l64_gap_cycles,0
trofa_fsync8-eco23,bench_drain_lead_cut_gap_cycles,0
trofa_fsync8-eco23,bench_drain_lead_cut_rev_gap_cycles,0
trofa_fsync8-eco23,bench_drain_overrun_gap_cycles,0
trofa_fsync8-eco23,bench_drain_overrun_skew_gap_cycles,0
trofa_fsync8-eco23,bench_drain_resync_gap_cycles,0
trofa_fsync8-eco23,bench_drain_skew_gap_cycles,0
trofa_fsync8-eco23,bench_latency_cycles,21
trofa_fsync8-eco23,bench_throughput_mbps,1920
trofa_fsync8-eco23,cell_area_um2,817224
trofa_fsync8-eco23,core_area_um2,3.60273e+06
trofa_fsync8-eco23,die_area_um2,3.66942e+06
trofa_fsync8-eco23,excepted_endpoints,224
trofa_fsync8-eco23,exceptions,10
trofa_fsync8-eco23,hold_slack_ns,0.050994
trofa_fsync8-eco23,max_delays_ns,12.3333
trofa_fsync8-eco23,period_ns,8.3333
trofa_fsync8-eco23,power_mw,25.3785
trofa_fsync8-eco23,setup_slack_ns,0.607764
trofa_fsync8-eco23,synth_cells,31568
trofa_fsync8-eco23,throughput_per_carrier_mbps,240
trofa_fsync8-eco23,timed_endpoints,44396
trofa_fsync8-eco23,wire_length_um,3.26602e+06
trofa_fsync8-eco24,bench_carriers,8
trofa_fsync8-eco24,bench_drain_ahead_gap_cycles,0
trofa_fsync8-eco24,bench_drain_cut_first_gap_cycles,0
trofa_fsync8-eco24,bench_drain_gap_cycles,0
trofa_fsync8-eco24,bench_drain_join_leave_gap_cycles,0
trofa_fsync8-eco24,bench_drain_l256_gap_cycles,0
trofa_fsync8-eco24,bench_drain_l64_gap_cycles,0
trofa_fsync8-eco24,bench_drain_lead_cut_gap_cycles,0
trofa_fsync8-eco24,bench_drain_lead_cut_rev_gap_cycles,0
trofa_fsync8-eco24,bench_drain_overrun_gap_cycles,0
trofa_fsync8-eco24,bench_drain_overrun_skew_gap_cycles,0
trofa_fsync8-eco24,bench_drain_resync_gap_cycles,0
trofa_fsync8-eco24,bench_drain_skew_gap_cycles,0
trofa_fsync8-eco24,bench_latency_cycles,21
trofa_fsync8-eco24,bench_throughput_mbps,1920
trofa_fsync8-eco24,cell_area_um2,817550
trofa_fsync8-eco24,core_area_um2,3.60273e+06
trofa_fsync8-eco24,die_area_um2,3.66942e+06
trofa_fsync8-eco24,excepted_endpoints,224
trofa_fsync8-eco24,exceptions,10
trofa_fsync8-eco24,hold_slack_ns,0.050993
trofa_fsync8-eco24,max_delays_ns,12.3333
trofa_fsync8-eco24,period_ns,8.3333
trofa_fsync8-eco24,power_mw,25.3805
trofa_fsync8-eco24,setup_slack_ns,0.607764
trofa_fsync8-eco24,synth_cells,31431
trofa_fsync8-eco24,throughput_per_carrier_mbps,240
trofa_fsync8-eco24,timed_endpoints,44396
trofa_fsync8-eco24,wire_length_um,3.27148e+06
trofa_fsync8-eco25,bench_carriers,8
trofa_fsync8-eco25,bench_drain_ahead_gap_cycles,0
trofa_fsync8-eco25,bench_drain_cut_first_gap_cycles,0
trofa_fsync8-eco25,bench_drain_gap_cycles,0
trofa_fsync8-eco25,bench_drain_join_leave_gap_cycles,0
trofa_fsync8-eco25,bench_drain_l256_gap_cycles,0
trofa_fsync8-eco25,bench_drain_l64_gap_cycles,0
trofa_fsync8-eco25,bench_drain_lead_cut_gap_cycles,0
trofa_fsync8-eco25,bench_drain_lead_cut_rev_gap_cycles,0
trofa_fsync8-eco25,bench_drain_overrun_gap_cycles,0
trofa_fsync8-eco25,bench_drain_overrun_skew_gap_cycles,0
trofa_fsync8-eco25,bench_drain_resync_gap_cycles,0
trofa_fsync8-eco25,bench_drain_skew_gap_cycles,0
trofa_fsync8-eco25,bench_latency_cycles,21
trofa_fsync8-eco25,bench_throughput_mbps,1920
trofa_fsync8-eco25,cell_area_um2,822477
trofa_fsync8-eco25,core_area_um2,3.60273e+06
trofa_fsync8-eco25,die_area_um2,3.66942e+06
trofa_fsync8-eco25,excepted_endpoints,224
trofa_fsync8-eco25,exceptions,10
trofa_fsync8-eco25,hold_slack_ns,0.051157
trofa_fsync8-eco25,max_delays_ns,12.3333
trofa_fsync8-eco25,period_ns,8.3333
trofa_fsync8-eco25,power_mw,25.6099
trofa_fsync8-eco25,setup_slack_ns,0.607765
trofa_fsync8-eco25,synth_cells,31667
trofa_fsync8-eco25,throughput_per_carrier_mbps,240
trofa_fsync8-eco25,timed_endpoints,44540
trofa_fsync8-eco25,wire_length_um,3.35546e+06
