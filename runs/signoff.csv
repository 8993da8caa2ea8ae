name,figure,value
jicin_ec,bench_cycles_per_sample,33
jicin_ec,cell_area_um2,5805.86
jicin_ec,core_area_um2,13548.9
jicin_ec,die_area_um2,13548.9
jicin_ec,excepted_endpoints,248
jicin_ec,exceptions,38
jicin_ec,hold_slack_ns,0.009929
jicin_ec,max_delays_ns,10.9412
jicin_ec,period_ns,0.94118
jicin_ec,power_mw,89.0189
jicin_ec,setup_slack_ns,0.136247
jicin_ec,synth_cells,32728
jicin_ec,timed_endpoints,25518
jicin_ec,wire_length_um,200404
jicin_ec_1_1,bench_cycles_per_sample,33
jicin_ec_1_1,cell_area_um2,5892.61
jicin_ec_1_1,core_area_um2,13548.9
jicin_ec_1_1,die_area_um2,13548.9
jicin_ec_1_1,excepted_endpoints,240
jicin_ec_1_1,exceptions,38
jicin_ec_1_1,hold_slack_ns,0.010186
jicin_ec_1_1,max_delays_ns,10.9412
jicin_ec_1_1,period_ns,0.94118
jicin_ec_1_1,power_mw,90.1292
jicin_ec_1_1,setup_slack_ns,0.012732
jicin_ec_1_1,synth_cells,33851
jicin_ec_1_1,timed_endpoints,27138
jicin_ec_1_1,wire_length_um,202299
jicin_ec_2_1,bench_cycles_per_sample,33
jicin_ec_2_1,cell_area_um2,5809.24
jicin_ec_2_1,core_area_um2,13548.9
jicin_ec_2_1,die_area_um2,13548.9
jicin_ec_2_1,excepted_endpoints,240
jicin_ec_2_1,exceptions,38
jicin_ec_2_1,hold_slack_ns,0.004675
jicin_ec_2_1,max_delays_ns,10.9412
jicin_ec_2_1,period_ns,0.94118
jicin_ec_2_1,power_mw,89.9082
jicin_ec_2_1,setup_slack_ns,0.009583
jicin_ec_2_1,synth_cells,32155
jicin_ec_2_1,timed_endpoints,27370
jicin_ec_2_1,wire_length_um,194728
jicin_ec_320,bench_cycles_per_sample,33
jicin_ec_320,cell_area_um2,5142.85
jicin_ec_320,core_area_um2,11898.2
jicin_ec_320,die_area_um2,11898.2
jicin_ec_320,excepted_endpoints,248
jicin_ec_320,exceptions,38
jicin_ec_320,hold_slack_ns,0.01105
jicin_ec_320,max_delays_ns,10.9412
jicin_ec_320,period_ns,0.94118
jicin_ec_320,power_mw,75.2523
jicin_ec_320,setup_slack_ns,0.048254
jicin_ec_320,synth_cells,28595
jicin_ec_320,timed_endpoints,23212
jicin_ec_320,wire_length_um,174794
jicin_ec_sg2,bench_cycles_per_sample,33
jicin_ec_sg2,cell_area_um2,5805.86
jicin_ec_sg2,core_area_um2,13548.9
jicin_ec_sg2,die_area_um2,13548.9
jicin_ec_sg2,excepted_endpoints,248
jicin_ec_sg2,exceptions,38
jicin_ec_sg2,hold_slack_ns,0.009929
jicin_ec_sg2,max_delays_ns,10.8421
jicin_ec_sg2,period_ns,0.84211
jicin_ec_sg2,power_mw,99.3174
jicin_ec_sg2,setup_slack_ns,0.037177
jicin_ec_sg2,synth_cells,32728
jicin_ec_sg2,timed_endpoints,25518
jicin_ec_sg2,wire_length_um,200404
