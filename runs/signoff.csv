name,figure,value
mar_bank,bench_cycles_per_sample,40
mar_bank,bench_users_tracked,16
mar_bank,cell_area_um2,613646
mar_bank,core_area_um2,6.63675e+06
mar_bank,die_area_um2,6.63675e+06
mar_bank,excepted_endpoints,1282
mar_bank,exceptions,10
mar_bank,hold_slack_ns,0.045771
mar_bank,max_delays_ns,47.407
mar_bank,period_ns,7.407
mar_bank,power_mw,136.686
mar_bank,setup_slack_ns,0.056139
mar_bank,synth_cells,25089
mar_bank,timed_endpoints,23173
mar_bank,wire_length_um,3.27197e+06
mar_despreader,bench_cycles_per_sample,40
mar_despreader,bench_users_tracked,16
mar_despreader,cell_area_um2,516197
mar_despreader,core_area_um2,1.2386e+06
mar_despreader,die_area_um2,1.27352e+06
mar_despreader,excepted_endpoints,1692
mar_despreader,exceptions,6
mar_despreader,hold_slack_ns,0.046951
mar_despreader,max_delays_ns,47.407
mar_despreader,period_ns,7.407
mar_despreader,power_mw,30.9065
mar_despreader,setup_slack_ns,0.117987
mar_despreader,synth_cells,28572
mar_despreader,timed_endpoints,17661
mar_despreader,wire_length_um,1.71331e+06
