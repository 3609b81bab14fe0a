run,stage,rtl,cells,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
pdn_macro_grid,pdn,placeholder carrier_recovery,80404,,,,,,,,pdn_macro_grid.rst
trial_regions_before,place,placeholder carrier_recovery,,55,-0.34,-12.00,-0.07,,,,trial_regions.rst
trial_regions_after,place,placeholder carrier_recovery,79620,55,-0.62,-24.39,-0.10,,,3888769,trial_regions.rst
early_scan_shift,place,placeholder carrier_recovery,79620,55,,,,,,,early_scan_shift.rst
place_full,place,complete,90734,56.8,-0.27,-2.36,-0.11,0,,4024444,place_full.rst
check_rotated,place,complete,90734,56.8,,,,,,,check_rotated.rst
sizing,synth,complete,90734,,,,,,,,sizing.rst
scan_shift_place,place,complete,90734,,,,,,,,scan_shift_place.rst
equivalence_place,place,complete,90734,,,,,,,,equivalence_place.rst
route_estimates,final,complete,90734,,-0.644,-27.26,-0.005,0,0,,route_estimates.rst
route_first,final,complete,90734,,0.190,0.00,0.043,0,0,,route_first.rst
reset_trees,cts,complete,90734,,-1.204,-107.27,0.052,,,,reset_trees.rst
route_ports,final,complete,90734,58.9,0.273,0.00,0.077,0,0,4175332,route_ports.rst
check_clocks_bad,final,complete,90734,58.9,,,,,,,check_clocks_bad.rst
sram_drivers,final,complete,90734,58.6,0.048,0.00,0.060,0,0,4157655,sram_drivers.rst
route_final,final,complete,90734,59.4,0.270,0.00,0.064,0,0,4210793,route_final.rst
check_route_bad,final,complete,90734,,,,,,,,check_route_bad.rst
signoff_first,signoff,complete,90265,,0.191,0.00,0.053,0,,,signoff_first.rst
signoff_flowfix,signoff,complete,,59.1,,,,,,4187762,signoff_flowfix.rst
lowsnr_timing,bench,complete,,,,,,,,,lowsnr_timing.rst
lowsnr_framesync,bench,complete,,,,,,,,,lowsnr_timing.rst
dsp_clock_entry,final,complete,,59,0.338,0.00,0.062,0,0,4186053,dsp_clock_entry.rst
signoff_final,signoff,frozen RTL,90732,56.8,0.303,0.00,-0.161,0,14,,signoff_final.rst
npc_padding,final,frozen RTL,,,,,,0,0,,npc_padding.rst
ir_feed,final,frozen RTL,,,,,,,,,ir_feed.rst
placement_review,place,frozen RTL,,57,,,,,,4024634,placement_review.rst
tie_nets,final,frozen RTL,,59,0.657,0.00,0.084,0,,4209295,tie_nets.rst
handoff_views,handoff,frozen RTL,,,0.338,0.00,0.058,,,,handoff_views.rst
handoff_views_release,handoff,frozen RTL,,,0.453,0.00,0.091,,,,handoff_views.rst
signoff_release,signoff,frozen RTL,90732,59.4,0.657,0.00,0.084,0,0,,signoff_release.rst
release_1_0,signoff,release 1.0,90732,59.4,0.657,0.00,0.084,0,0,,release_1_0.rst
reload_clamps,bench,release 1.0,,,,,,,,,reload_clamps.rst
handoff_views_routable,handoff,frozen RTL,,,0.453,0.00,0.091,,,,handoff_views.rst
release_1_1,signoff,release 1.1,90732,59.4,0.657,0.00,0.084,127,0,4209295,release_1_1.rst
power_1_1,signoff,release 1.1,90732,59.4,0.657,0.00,0.084,127,0,4209295,power_1_1.rst
gates_1_2_single,final,release 1.2 gated,87765,,0.575,0.00,0.095,,,,gates_1_2.rst
gates_1_2_copies,final,release 1.2 gated,87765,57,0.401,0.00,0.065,93,0,4063955,gates_1_2.rst
release_1_2,signoff,release 1.2,87755,58,0.736,0.00,0.077,87,0,4122936,release_1_2.rst
clock_trunk_final,final,release 1.2 gated,,,0.450,0.00,0.088,,,,clock_trunk.rst
clock_trunk_earlier,final,release 1.2 gated (earlier placement),,,0.652,0.00,0.090,,,,clock_trunk.rst
release_1_2_1,signoff,release 1.2.1,87755,58,0.736,0.00,0.077,87,0,4122936,release_1_2_1.rst
eco_1_3_a,signoff groups,release 1.3 (ECO layout A),87760,58,0.736,0.00,0.034,,,,eco_1_3.rst
eco_1_3_b,signoff,release 1.3 (ECO layout B),89200,58,0.736,0.00,0.036,,0,,eco_1_3.rst
release_1_3_base,signoff,release 1.2.1 (base of release 1.3),87755,58,0.736,0.00,0.077,87,0,4122936,release_1_3.rst
release_1_3_eco,signoff,release 1.3 (ECO layout C),89200,58,0.736,0.00,0.036,,0,4123158,release_1_3.rst
release_1_3_eco_d,signoff,release 1.3 (ECO layout D),89200,58,0.736,0.00,0.067,,0,,release_1_3.rst
bench_110,bench,9f78564,,,,,,,,,bench_110.rst
trial_110,final,release 1.4 (working build),,,-0.523,-271.10,0.088,,,,trial_110.rst
release_1_4_pin_free,signoff groups,release 1.4 (dsp_clk pin left to the placer),87750,58,0.669,0.00,0.069,,0,,release_1_4.rst
release_1_4,signoff,release 1.4,87750,58,0.297,0.00,0.084,,0,,release_1_4.rst
clock_upper_seed1,final,110 MHz flow (working build),,,0.524,0.00,0.082,,,,clock_upper.rst
clock_upper_seed2,final,110 MHz flow (working build),,,0.362,0.00,0.084,,,,clock_upper.rst
clock_upper_medium,final,110 MHz flow (working build medium effort),,,0.356,0.00,0.090,,,,clock_upper.rst
clock_upper_release_3,final,110 MHz flow (release placement with 3 taps a root),,,0.173,0.00,0.096,,,,clock_upper.rst
clock_upper_release_2,final,110 MHz flow (release placement with 2 taps a root),,,0.414,0.00,0.081,,,,clock_upper.rst
clock_upper_release_1,final,110 MHz flow (release placement with 1 tap a root),,,0.303,0.00,0.096,,,,clock_upper.rst
rtl_110_timing_recovery,final,timing recovery trial on the 110 MHz flow,89889,,0.340,0.00,0.093,,,,release_1_5.rst
clock_upper_repeated_v1,final,110 MHz flow (release placement with repeated trunks and taps balanced when routed),,,0.294,0.00,0.096,,,,clock_upper.rst
clock_upper_repeated_v2,final,110 MHz flow (release placement with two repeaters a trunk),,,0.327,0.00,0.096,,,,clock_upper.rst
clock_upper_repeated_v3,final,110 MHz flow (release placement with one repeater a trunk),,,0.317,0.00,0.096,,,,clock_upper.rst
clock_upper_repeated_v2_seed2,final,110 MHz flow (PLACE_SEED=2 with two repeaters a trunk),,,0.321,0.00,0.085,,,,clock_upper.rst
clock_upper_repeated_v3_seed2,final,110 MHz flow (PLACE_SEED=2 with one repeater a trunk),,,0.348,0.00,0.084,,,,clock_upper.rst
clock_upper_builder_seed2,final,110 MHz flow (PLACE_SEED=2 with the builder's whole tree),,,0.358,0.00,0.083,,,,clock_upper.rst
release_1_5,signoff,release 1.5 (100 MHz grade),91040,,0.492,0.00,0.066,,0,,release_1_5.rst
release_1_5_110,signoff,release 1.5 (110 MHz grade),91040,,0.484,0.00,0.066,,0,,release_1_5.rst
release_1_6,signoff,release 1.6 (100 MHz grade),90178,58,0.664,0.00,0.057,,0,,release_1_6.rst
release_1_6_110,signoff,release 1.6 (110 MHz grade),90178,58,0.534,0.00,0.057,,0,,release_1_6.rst
release_1_7,signoff,release 1.7 (100 MHz grade),92480,58,0.727,0.00,0.083,,0,,release_1_7.rst
release_1_7_110,signoff,release 1.7 (110 MHz grade),92480,58,0.583,0.00,0.083,,0,,release_1_7.rst
release_1_8,signoff,release 1.8 (100 MHz grade),91107,58,0.216,0.00,0.089,,0,,release_1_8.rst
release_1_8_110,signoff,release 1.8 (110 MHz grade),91107,58,0.216,0.00,0.089,,0,,release_1_8.rst
release_1_9,signoff,release 1.9 (100 MHz grade),91507,59,0.463,0.00,0.044,,0,,release_1_9.rst
release_1_9_110,signoff,release 1.9 (110 MHz grade),91507,59,0.443,0.00,0.044,,0,,release_1_9.rst
release_1_10,signoff,release 1.10 (100 MHz grade),91507,58,0.515,0.00,0.039,,0,,release_1_10.rst
release_1_10_110,signoff,release 1.10 (110 MHz grade),91507,58,0.411,0.00,0.039,,0,,release_1_10.rst
