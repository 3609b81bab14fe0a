name,figure,value
heze_demod,bench_msym_per_s,80.01
heze_demod,bench_msym_per_s_110,88
heze_demod,cell_area_um2,1.22625e+06
heze_demod,core_area_um2,7.09013e+06
heze_demod,die_area_um2,7.33643e+06
heze_demod,excepted_endpoints,39950
heze_demod,exceptions,17
heze_demod,hold_slack_ns,0.038582
heze_demod,max_delays_ns,29
heze_demod,period_ns,10
heze_demod,power_mw,238.905
heze_demod,setup_slack_ns,0.514754
heze_demod,synth_cells,91507
heze_demod,timed_endpoints,78494
heze_demod,wire_length_um,4.59521e+06
heze_demod_110,bench_msym_per_s,80.01
heze_demod_110,bench_msym_per_s_110,88
heze_demod_110,cell_area_um2,1.22625e+06
heze_demod_110,core_area_um2,7.09013e+06
heze_demod_110,die_area_um2,7.33643e+06
heze_demod_110,excepted_endpoints,39950
heze_demod_110,exceptions,17
heze_demod_110,hold_slack_ns,0.038582
heze_demod_110,max_delays_ns,29
heze_demod_110,period_ns,9.091
heze_demod_110,power_mw,254.276
heze_demod_110,setup_slack_ns,0.411366
heze_demod_110,synth_cells,91507
heze_demod_110,timed_endpoints,78494
heze_demod_110,wire_length_um,4.59521e+06
