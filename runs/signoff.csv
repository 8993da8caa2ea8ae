name,figure,value
jicin_ec,bench_cycles_per_sample,33
jicin_ec,cell_area_um2,5828.94
jicin_ec,core_area_um2,13548.9
jicin_ec,die_area_um2,13548.9
jicin_ec,excepted_endpoints,248
jicin_ec,exceptions,38
jicin_ec,hold_slack_ns,0.009673
jicin_ec,max_delays_ns,10.9412
jicin_ec,period_ns,0.94118
jicin_ec,power_mw,89.1208
jicin_ec,setup_slack_ns,0.139253
jicin_ec,synth_cells,33025
jicin_ec,timed_endpoints,25742
jicin_ec,wire_length_um,200509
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
jicin_ec_320,cell_area_um2,5172.78
jicin_ec_320,core_area_um2,11974.7
jicin_ec_320,die_area_um2,11974.7
jicin_ec_320,excepted_endpoints,248
jicin_ec_320,exceptions,38
jicin_ec_320,hold_slack_ns,0.009327
jicin_ec_320,max_delays_ns,10.9412
jicin_ec_320,period_ns,0.94118
jicin_ec_320,power_mw,75.5229
jicin_ec_320,setup_slack_ns,0.056723
jicin_ec_320,synth_cells,28867
jicin_ec_320,timed_endpoints,23436
jicin_ec_320,wire_length_um,177502
jicin_ec_sg2,bench_cycles_per_sample,33
jicin_ec_sg2,cell_area_um2,5828.94
jicin_ec_sg2,core_area_um2,13548.9
jicin_ec_sg2,die_area_um2,13548.9
jicin_ec_sg2,excepted_endpoints,248
jicin_ec_sg2,exceptions,38
jicin_ec_sg2,hold_slack_ns,0.009673
jicin_ec_sg2,max_delays_ns,10.8421
jicin_ec_sg2,period_ns,0.84211
jicin_ec_sg2,power_mw,99.4302
jicin_ec_sg2,setup_slack_ns,0.040183
jicin_ec_sg2,synth_cells,33025
jicin_ec_sg2,timed_endpoints,25742
jicin_ec_sg2,wire_length_um,200509
