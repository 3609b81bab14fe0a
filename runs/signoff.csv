name,figure,value
heze_demod,bench_msym_per_s,80.01
heze_demod,cell_area_um2,1.29405e+06
heze_demod,core_area_um2,7.09013e+06
heze_demod,die_area_um2,7.33643e+06
heze_demod,excepted_endpoints,34832
heze_demod,exceptions,17
heze_demod,hold_slack_ns,0.083898
heze_demod,max_delays_ns,29
heze_demod,period_ns,10
heze_demod,power_mw,280.827
heze_demod,setup_slack_ns,0.657341
heze_demod,synth_cells,90732
heze_demod,timed_endpoints,88456
heze_demod,wire_length_um,4.64568e+06
