run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct
real_place_hub_full,82bdc9a,scan,,,,,,,
real_place_regions,82bdc9a,place,-326.43,-10704.05,16.53,,,,49.8
real_place_adder_split,82bdc9a,place,-187.56,-2695.50,8.51,,,,
real_route_first,82bdc9a,route,-411.95,-2513.96,-196.98,0,61,,53.4
real_final_30k,82bdc9a,eco,-359.72,-1983.75,-178.76,0,1,5276.3,53.9
real_final_34k,82bdc9a,eco,-360.16,-1979.39,-155.39,12,1,,53.6
real6_place_regions,6a4918f,place,-100.31,-4101.08,7.37,,,,48.4
real6_clock_repair,6a4918f,clock,11.74,0.00,-31.16,,,,
real6_clock_port_chains,6a4918f,clock,10.39,0.00,-48.85,,,,
real6_final_first,6a4918f,eco,10.45,0.00,-39.59,0,0,,
real6_final_port_buffers,e671ebf,eco,10.38,0.00,-18.85,0,91,5677.9,51.1
real6_signoff_recorded,77fbdad,signoff,15.50,0.00,-23.00,0,0,5682.6,51.0
real6_grid_m7_pins,77fbdad,eco,16.02,0.00,-20.31,0,0,,
real6_hold_buffer_chains,facf911,eco,10.17,0.00,10.77,0,0,,
real6_macro_straps,facf911,eco,12.72,0.00,10.41,0,0,,
real6_signoff_pass,facf911,signoff,6.72,0.00,10.19,0,0,5749.4,51.5
outline53_eco,7f4a14d,eco,13.05,0.00,10.19,0,0,,
outline53_signoff,7f4a14d,signoff,13.13,0.00,10.16,0,0,5793.5,
release_1_0,7f4a14d,signoff,13.13,0.00,10.16,0,0,5793.5,
eco_1_1_first,b8b350b,eco,13.12,0.00,10.17,0,,5890.9,
release_1_0_rebuilt,6db514f,signoff,13.13,0.00,10.16,0,0,5793.5,
release_1_1,6db514f,signoff,12.73,0.00,10.19,0,0,5892.6,
release_2_0_first,feb3673,signoff,9.58,0.00,4.68,0,0,5809.2,53.84
release_2_0,2f74cab,signoff,9.58,0.00,4.68,0,0,5809.2,53.84
release_2_1,3c54af4,signoff,9.58,0.00,4.68,0,0,5809.2,53.84
grade2_trial_g1_floorplan,adfa83a,floorplan,,,,,,4776.5,53.80
grade2_trial_sg2_floorplan,adfa83a,floorplan,,,,,,4830.0,54.26
grade2_trial_g1_place,adfa83a,place,-587.40,-12368.89,16.27,,,5320.1,
grade2_trial_sg2_place,adfa83a,place,-192.59,-19436.46,21.46,,,5375.3,
grade2_trial_g1_clock,adfa83a,clock,10.58,0.00,-119.82,,,5733.3,
grade2_trial_sg2_clock,adfa83a,clock,12.80,0.00,-111.47,,,5826.5,
grade2_trial_g1_early,adfa83a,early,,,,,,,
grade2_trial_sg2_early,adfa83a,early,,,,,,,
merged_g1_first,adfa83a,eco,11.58,0.00,-62.14,1,0,,53.80
merged_g1_pad_lvt_end,adfa83a,eco,3.49,0.00,-1.79,1,,,
merged_g1_pad_lvt_start,adfa83a,eco,1.17,0.00,-1.99,1,,,
merged_g1_hold_takes_setup,adfa83a,eco,6.29,0.00,-6.29,,,,
merged_g1_pad_slvt,76149c7,eco,3.24,0.00,2.80,1,0,,53.80
merged_g1_signoff,af1556d,signoff,12.56,0.00,4.01,1,0,5849.4,53.80
grade2_base,4e58320,place,-136.1,-8635.5,,,,,54.46
grade2_c1,5c19da3,place,-610.8,-21159.3,,,,,52.46
grade2_c1,5c19da3,clock,12.58,0.00,-188.49,,,,52.46
grade2_c2e,e56bdef,place,-201.7,-15958.6,,,,,52.47
grade2_c2e,e56bdef,clock,11.16,0.00,-154.01,,,,52.47
grade2_c2e,e56bdef,eco,9.14,0.00,-70.19,0,0,,52.47
grade2_c2,b8365c0,place,-220.3,-16168.1,,,,,52.61
grade2_c2,b8365c0,clock,10.03,0.00,-104.13,,,,52.61
grade2_c3,3e12908,place,-166.9,-2561.7,,,,,53.33
grade2_c3,3e12908,clock,12.49,0.00,-78.41,,,,53.33
grade2_c4,9d798ca,place,-160.7,-3186.9,,,,,53.33
grade2_c4,9d798ca,clock,24.62,0.00,10.04,,,,53.33
grade2_c4,9d798ca,eco,27.88,0.00,10.53,0,0,,53.33
grade2_c4_signoff_g1,88cbdcc,signoff,137.00,0.00,10.01,0,0,5741.7,53.33
grade2_c4_signoff_sg2,88cbdcc,signoff,37.93,0.00,10.01,0,0,5741.7,53.33
jicin_ec_320_e3wide,0d86b8a,place,-166.0,-10816.0,,,,4584.9,53.54
jicin_ec_320_e3wide,0d86b8a,clock,21.08,0.00,10.03,,,4952.5,53.54
jicin_ec_320_e3wide,0d86b8a,route,22.10,0.00,10.02,35,0,5001.4,53.54
jicin_ec_320_e3wide,0d86b8a,eco,29.70,0.00,11.77,,0,5039.7,53.54
jicin_ec_320_e3narrow,42d122f,place,-194.0,-13835.9,,,,4585.3,53.54
jicin_ec_320_e3narrow,42d122f,clock,15.16,0.00,10.05,,,4954.8,53.54
jicin_ec_320_e3narrow,42d122f,route,33.64,0.00,10.16,1,0,5015.0,53.54
jicin_ec_320_e3narrow,42d122f,eco,32.92,0.00,10.34,,0,5053.2,53.54
jicin_ec_320_hub5,cf47785,place,-192.1,-12600.0,,,,4586.9,53.56
jicin_ec_320_hub5,cf47785,clock,30.68,0.00,10.02,,,4964.0,53.56
jicin_ec_320_hub5,cf47785,route,28.26,0.00,10.02,3,0,5011.6,53.56
jicin_ec_320_hub5,cf47785,eco,32.36,0.00,11.01,,0,5050.2,53.56
jicin_ec_320_step1,26e4075,place,-172.4,-12533.4,,,,4586.9,53.56
jicin_ec_320_step1,26e4075,clock,29.76,0.00,10.06,,,4948.1,53.56
jicin_ec_320_step1,26e4075,route,22.57,0.00,10.05,3,0,4984.2,53.56
jicin_ec_320_step1,26e4075,eco,26.42,0.00,11.69,,0,5022.3,53.56
jicin_ec_320_step1g,13493c6,place,-172.4,-12533.4,,,,4586.9,53.56
jicin_ec_320_step1g,13493c6,clock,29.76,0.00,10.06,,,4948.1,53.56
jicin_ec_320_step1g,13493c6,route,24.33,0.00,10.03,4,0,4985.9,53.56
jicin_ec_320_step1g,13493c6,eco,24.68,0.00,10.50,,0,5024.0,53.56
jicin_ec_320_step2,0b56919,place,-166.8,-11392.5,,,,,53.56
jicin_ec_320_step2,0b56919,clock,35.21,0.00,10.00,,,,53.56
jicin_ec_320_step2,0b56919,route,28.35,0.00,10.09,8,0,,53.56
jicin_ec_320_step2,0b56919,eco,38.74,0.00,11.71,,0,,53.56
jicin_ec_320_r41,e04946d,place,-166.77,-11392.50,22.85,,,,53.56
jicin_ec_320_r41,e04946d,clock,37.33,0.00,10.02,,,,53.56
jicin_ec_320_r41,e04946d,route,24.91,0.00,10.10,1,0,,53.56
jicin_ec_320_r41,e04946d,eco,32.21,0.00,10.42,,0,,53.56
r42_fifo32,a217494,floorplan,,,,,,,55.73
r42,1637f80,place,-189.98,-9374.29,21.76,,,,53.80
r42,1637f80,clock,27.18,0.00,9.73,,,,53.80
r42,1637f80,route,24.94,0.00,10.30,1,0,,53.80
r42,1637f80,eco,29.15,0.00,10.78,,0,,53.80
jicin_ec_320_r42_narrow,f820157,floorplan,,,,,,,54.43
jicin_ec_320_r42_regs,1637f80,scan,,,,,,,53.90
jicin_ec_320_r42_notch35,95d1336,route,24.85,0.00,10.04,12,2,,53.90
jicin_ec_320_r42_notch35,95d1336,eco,33.20,0.00,11.33,,2,,53.90
jicin_ec_320_r42_via_clearance,95d1336,floorplan,,,,,,,53.90
jicin_ec_320_r42,f688c13,place,-203.13,-8408.80,21.28,,,,53.82
jicin_ec_320_r42,f688c13,clock,28.71,0.00,10.06,,,,53.82
jicin_ec_320_r42,f688c13,route,30.87,0.00,10.03,1,0,,53.82
jicin_ec_320_r42,f688c13,eco,36.21,0.00,11.37,,0,,53.82
r43_and,,floorplan,,,,,,,54.55
jicin_ec_320_r43_and,,floorplan,,,,,,,54.07
jicin_ec_320_r43_notch,1b3cf4e,floorplan,,,,,,,54.05
jicin_ec_320_r43_regions,,eco,27.35,0.00,11.90,,0,,53.85
r43,1b3cf4e,place,-152.33,-5366.91,21.85,,,,53.87
r43,1b3cf4e,clock,14.00,0.00,10.28,,,,53.87
r43,1b3cf4e,route,23.05,0.00,10.05,7,0,,53.87
r43,1b3cf4e,eco,33.47,0.00,11.20,,0,,53.87
jicin_ec_320_r43,e074809,place,-185.82,-12500.52,22.13,,,,53.85
jicin_ec_320_r43,e074809,clock,42.63,0.00,10.01,,,,53.85
jicin_ec_320_r43,e074809,route,29.46,0.00,10.02,11,0,,53.85
jicin_ec_320_r43,e074809,eco,35.02,0.00,10.80,,0,,53.85
r44,928d0d9,place,-140.50,-7639.97,21.41,,,,53.96
r44,928d0d9,clock,27.54,0.00,0.90,,,,53.96
r44,928d0d9,route,21.41,0.00,10.04,0,0,,53.96
r44,928d0d9,eco,31.75,0.00,10.66,,0,,53.96
jicin_ec_320_r44,928d0d9,place,-225.05,-12709.92,21.21,,,,53.94
jicin_ec_320_r44,928d0d9,clock,30.84,0.00,10.09,,,,53.94
jicin_ec_320_r44,928d0d9,route,30.12,0.00,10.00,0,0,,53.94
jicin_ec_320_r44,928d0d9,eco,46.71,0.00,10.04,,0,,53.94
