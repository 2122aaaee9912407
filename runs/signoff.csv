name,figure,value
urtite_anc,bench_line_clear_cycles,1107
urtite_anc,bench_window_end_ns,210771
urtite_anc,bench_window_start_ns,121911
urtite_anc,cell_area_um2,1.07993e+06
urtite_anc,core_area_um2,2.90958e+06
urtite_anc,die_area_um2,5.85115e+06
urtite_anc,excepted_endpoints,14796
urtite_anc,exceptions,20
urtite_anc,hold_slack_ns,0.046881
urtite_anc,max_delays_ns,8
urtite_anc,period_ns,8.333
urtite_anc,power_mw,88.3629
urtite_anc,setup_slack_ns,0.001953
urtite_anc,synth_cells,47341
urtite_anc,timed_endpoints,84474
urtite_anc,wire_length_um,3.74839e+06
urtite_anc_2_0,bench_line_clear_cycles,1107
urtite_anc_2_0,bench_window_end_ns,210771
urtite_anc_2_0,bench_window_start_ns,121911
urtite_anc_2_0,cell_area_um2,1.1248e+06
urtite_anc_2_0,core_area_um2,2.90958e+06
urtite_anc_2_0,die_area_um2,5.85115e+06
urtite_anc_2_0,excepted_endpoints,18188
urtite_anc_2_0,exceptions,20
urtite_anc_2_0,hold_slack_ns,0.001471
urtite_anc_2_0,max_delays_ns,8
urtite_anc_2_0,period_ns,8.333
urtite_anc_2_0,power_mw,88.3026
urtite_anc_2_0,setup_slack_ns,0.155758
urtite_anc_2_0,synth_cells,53540
urtite_anc_2_0,timed_endpoints,89306
urtite_anc_2_0,wire_length_um,4.15128e+06
urtite_anc_eco1,bench_line_clear_cycles,1107
urtite_anc_eco1,bench_window_end_ns,210771
urtite_anc_eco1,bench_window_start_ns,121911
urtite_anc_eco1,cell_area_um2,1.08197e+06
urtite_anc_eco1,core_area_um2,2.90958e+06
urtite_anc_eco1,die_area_um2,5.85115e+06
urtite_anc_eco1,excepted_endpoints,14796
urtite_anc_eco1,exceptions,20
urtite_anc_eco1,hold_slack_ns,0.050052
urtite_anc_eco1,max_delays_ns,8
urtite_anc_eco1,period_ns,8.333
urtite_anc_eco1,power_mw,88.1061
urtite_anc_eco1,setup_slack_ns,0.194389
urtite_anc_eco1,synth_cells,47218
urtite_anc_eco1,timed_endpoints,84478
urtite_anc_eco1,wire_length_um,3.76816e+06
