name,figure,value
heze_demod,bench_msym_per_s,80.01
heze_demod,bench_msym_per_s_110,88
heze_demod,cell_area_um2,1.17755e+06
heze_demod,core_area_um2,7.09013e+06
heze_demod,die_area_um2,7.33643e+06
heze_demod,excepted_endpoints,39346
heze_demod,exceptions,17
heze_demod,hold_slack_ns,0.083895
heze_demod,max_delays_ns,29
heze_demod,period_ns,10
heze_demod,power_mw,231.808
heze_demod,setup_slack_ns,0.296774
heze_demod,synth_cells,87750
heze_demod,timed_endpoints,77471
heze_demod,wire_length_um,4.26761e+06
