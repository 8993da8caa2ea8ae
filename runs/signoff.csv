name,figure,value
jicin_ec,bench_cycles_per_sample,33
jicin_ec,cell_area_um2,5803.25
jicin_ec,core_area_um2,13548.9
jicin_ec,die_area_um2,13548.9
jicin_ec,excepted_endpoints,248
jicin_ec,exceptions,38
jicin_ec,hold_slack_ns,0.010914
jicin_ec,max_delays_ns,10.9412
jicin_ec,period_ns,0.94118
jicin_ec,power_mw,89.0661
jicin_ec,setup_slack_ns,0.151066
jicin_ec,synth_cells,32736
jicin_ec,timed_endpoints,25678
jicin_ec,wire_length_um,196493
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
jicin_ec_320,cell_area_um2,5152.73
jicin_ec_320,core_area_um2,11898.2
jicin_ec_320,die_area_um2,11898.2
jicin_ec_320,excepted_endpoints,248
jicin_ec_320,exceptions,38
jicin_ec_320,hold_slack_ns,0.010138
jicin_ec_320,max_delays_ns,10.9412
jicin_ec_320,period_ns,0.94118
jicin_ec_320,power_mw,75.3235
jicin_ec_320,setup_slack_ns,0.044709
jicin_ec_320,synth_cells,28859
jicin_ec_320,timed_endpoints,23372
jicin_ec_320,wire_length_um,177830
jicin_ec_sg2,bench_cycles_per_sample,33
jicin_ec_sg2,cell_area_um2,5803.25
jicin_ec_sg2,core_area_um2,13548.9
jicin_ec_sg2,die_area_um2,13548.9
jicin_ec_sg2,excepted_endpoints,248
jicin_ec_sg2,exceptions,38
jicin_ec_sg2,hold_slack_ns,0.010914
jicin_ec_sg2,max_delays_ns,10.8421
jicin_ec_sg2,period_ns,0.84211
jicin_ec_sg2,power_mw,99.3683
jicin_ec_sg2,setup_slack_ns,0.051996
jicin_ec_sg2,synth_cells,32736
jicin_ec_sg2,timed_endpoints,25678
jicin_ec_sg2,wire_length_um,196493
