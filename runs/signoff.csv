name,figure,value
urtite_anc,bench_line_clear_cycles,1107
urtite_anc,bench_window_end_ns,210771
urtite_anc,bench_window_start_ns,121911
urtite_anc,cell_area_um2,1.00924e+06
urtite_anc,core_area_um2,2.90958e+06
urtite_anc,die_area_um2,5.85115e+06
urtite_anc,excepted_endpoints,13840
urtite_anc,exceptions,22
urtite_anc,hold_slack_ns,-0.300231
urtite_anc,max_delays_ns,8
urtite_anc,period_ns,8.333
urtite_anc,power_mw,85.8849
urtite_anc,setup_slack_ns,-0.02829
urtite_anc,synth_cells,46011
urtite_anc,timed_endpoints,81748
urtite_anc,wire_length_um,3.51091e+06
