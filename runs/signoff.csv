name,figure,value
heze_demod,bench_msym_per_s,80.01
heze_demod,cell_area_um2,1.2077e+06
heze_demod,core_area_um2,7.09013e+06
heze_demod,die_area_um2,7.33643e+06
heze_demod,excepted_endpoints,39290
heze_demod,exceptions,17
heze_demod,hold_slack_ns,0.076524
heze_demod,max_delays_ns,29
heze_demod,period_ns,10
heze_demod,power_mw,237.082
heze_demod,setup_slack_ns,0.736375
heze_demod,synth_cells,87755
heze_demod,timed_endpoints,77371
heze_demod,wire_length_um,4.4082e+06
heze_demod_eco,bench_msym_per_s,80.01
heze_demod_eco,cell_area_um2,1.20788e+06
heze_demod_eco,core_area_um2,7.09013e+06
heze_demod_eco,die_area_um2,7.33643e+06
heze_demod_eco,excepted_endpoints,39306
heze_demod_eco,exceptions,17
heze_demod_eco,hold_slack_ns,0.066801
heze_demod_eco,max_delays_ns,29
heze_demod_eco,period_ns,10
heze_demod_eco,power_mw,237.093
heze_demod_eco,setup_slack_ns,0.736376
heze_demod_eco,synth_cells,89200
heze_demod_eco,timed_endpoints,77383
heze_demod_eco,wire_length_um,4.41059e+06
