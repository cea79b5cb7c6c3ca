name,figure,value
mar_bank,bench_cycles_per_sample,40
mar_bank,bench_users_tracked,16
mar_bank,cell_area_um2,589598
mar_bank,core_area_um2,6.63675e+06
mar_bank,die_area_um2,6.63675e+06
mar_bank,excepted_endpoints,1270
mar_bank,exceptions,10
mar_bank,hold_slack_ns,0.03887
mar_bank,max_delays_ns,47.407
mar_bank,period_ns,7.407
mar_bank,power_mw,147.537
mar_bank,setup_slack_ns,0.084813
mar_bank,synth_cells,24389
mar_bank,timed_endpoints,21927
mar_bank,wire_length_um,3.21494e+06
mar_bank_eco,bench_cycles_per_sample,40
mar_bank_eco,bench_users_tracked,16
mar_bank_eco,cell_area_um2,593608
mar_bank_eco,core_area_um2,6.63675e+06
mar_bank_eco,die_area_um2,6.63675e+06
mar_bank_eco,excepted_endpoints,1308
mar_bank_eco,exceptions,10
mar_bank_eco,hold_slack_ns,0.038878
mar_bank_eco,max_delays_ns,47.407
mar_bank_eco,period_ns,7.407
mar_bank_eco,power_mw,147.638
mar_bank_eco,setup_slack_ns,0.084835
mar_bank_eco,synth_cells,24526
mar_bank_eco,timed_endpoints,22136
mar_bank_eco,wire_length_um,3.23888e+06
mar_despreader,bench_cycles_per_sample,40
mar_despreader,bench_users_tracked,16
mar_despreader,cell_area_um2,521883
mar_despreader,core_area_um2,1.2386e+06
mar_despreader,die_area_um2,1.27352e+06
mar_despreader,excepted_endpoints,1698
mar_despreader,exceptions,6
mar_despreader,hold_slack_ns,0.043371
mar_despreader,max_delays_ns,47.407
mar_despreader,period_ns,7.407
mar_despreader,power_mw,33.7455
mar_despreader,setup_slack_ns,0.122314
mar_despreader,synth_cells,28610
mar_despreader,timed_endpoints,17604
mar_despreader,wire_length_um,1.69477e+06
