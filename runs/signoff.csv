name,figure,value
cutbank_asw,bench_cycles_per_row,7224
cutbank_asw,cell_area_um2,614851
cutbank_asw,core_area_um2,1.80328e+06
cutbank_asw,die_area_um2,1.8632e+06
cutbank_asw,excepted_endpoints,1133
cutbank_asw,exceptions,10
cutbank_asw,hold_slack_ns,0.117606
cutbank_asw,max_delays_ns,44
cutbank_asw,period_ns,8.333
cutbank_asw,power_mw,49.928
cutbank_asw,setup_slack_ns,1.46041
cutbank_asw,synth_cells,29416
cutbank_asw,timed_endpoints,21061
cutbank_asw,wire_length_um,1.56633e+06
cutbank_asw-eco,bench_cycles_per_row,7224
cutbank_asw-eco,cell_area_um2,597415
cutbank_asw-eco,core_area_um2,1.80328e+06
cutbank_asw-eco,die_area_um2,1.8632e+06
cutbank_asw-eco,excepted_endpoints,1100
cutbank_asw-eco,exceptions,8
cutbank_asw-eco,hold_slack_ns,0.104088
cutbank_asw-eco,max_delays_ns,20
cutbank_asw-eco,period_ns,8.333
cutbank_asw-eco,power_mw,51.6408
cutbank_asw-eco,setup_slack_ns,1.32781
cutbank_asw-eco,synth_cells,28610
cutbank_asw-eco,timed_endpoints,21039
cutbank_asw-eco,wire_length_um,1.53371e+06
cutbank_asw-eco13,bench_cycles_per_row,7224
cutbank_asw-eco13,cell_area_um2,597415
cutbank_asw-eco13,core_area_um2,1.80328e+06
cutbank_asw-eco13,die_area_um2,1.8632e+06
cutbank_asw-eco13,excepted_endpoints,1108
cutbank_asw-eco13,exceptions,8
cutbank_asw-eco13,hold_slack_ns,0.104088
cutbank_asw-eco13,max_delays_ns,20
cutbank_asw-eco13,period_ns,8.333
cutbank_asw-eco13,power_mw,51.6585
cutbank_asw-eco13,setup_slack_ns,1.32784
cutbank_asw-eco13,synth_cells,28598
cutbank_asw-eco13,timed_endpoints,21045
cutbank_asw-eco13,wire_length_um,1.53801e+06
cutbank_asw-rev15,bench_cycles_per_row,7224
cutbank_asw-rev15,cell_area_um2,602254
cutbank_asw-rev15,core_area_um2,1.80328e+06
cutbank_asw-rev15,die_area_um2,1.8632e+06
cutbank_asw-rev15,excepted_endpoints,1104
cutbank_asw-rev15,exceptions,8
cutbank_asw-rev15,hold_slack_ns,0.117143
cutbank_asw-rev15,max_delays_ns,20
cutbank_asw-rev15,period_ns,8.333
cutbank_asw-rev15,power_mw,51.8106
cutbank_asw-rev15,setup_slack_ns,1.29157
cutbank_asw-rev15,synth_cells,28693
cutbank_asw-rev15,timed_endpoints,21053
cutbank_asw-rev15,wire_length_um,1.5182e+06
cutbank_asw-rev16,bench_cycles_per_row,7224
cutbank_asw-rev16,cell_area_um2,612311
cutbank_asw-rev16,core_area_um2,1.80328e+06
cutbank_asw-rev16,die_area_um2,1.8632e+06
cutbank_asw-rev16,excepted_endpoints,1112
cutbank_asw-rev16,exceptions,8
cutbank_asw-rev16,hold_slack_ns,0.113266
cutbank_asw-rev16,max_delays_ns,20
cutbank_asw-rev16,period_ns,8.333
cutbank_asw-rev16,power_mw,49.9977
cutbank_asw-rev16,setup_slack_ns,1.32434
cutbank_asw-rev16,synth_cells,29379
cutbank_asw-rev16,timed_endpoints,21061
cutbank_asw-rev16,wire_length_um,1.56134e+06
cutbank_asw-rev18,bench_cycles_per_row,7224
cutbank_asw-rev18,cell_area_um2,613735
cutbank_asw-rev18,core_area_um2,1.80328e+06
cutbank_asw-rev18,die_area_um2,1.8632e+06
cutbank_asw-rev18,excepted_endpoints,1112
cutbank_asw-rev18,exceptions,8
cutbank_asw-rev18,hold_slack_ns,0.120366
cutbank_asw-rev18,max_delays_ns,20
cutbank_asw-rev18,period_ns,8.333
cutbank_asw-rev18,power_mw,49.717
cutbank_asw-rev18,setup_slack_ns,1.47341
cutbank_asw-rev18,synth_cells,29477
cutbank_asw-rev18,timed_endpoints,21061
cutbank_asw-rev18,wire_length_um,1.56084e+06
cutbank_asw-rev18_144,bench_cycles_per_row,7224
cutbank_asw-rev18_144,cell_area_um2,613735
cutbank_asw-rev18_144,core_area_um2,1.80328e+06
cutbank_asw-rev18_144,die_area_um2,1.8632e+06
cutbank_asw-rev18_144,excepted_endpoints,1112
cutbank_asw-rev18_144,exceptions,8
cutbank_asw-rev18_144,hold_slack_ns,0.120366
cutbank_asw-rev18_144,max_delays_ns,20
cutbank_asw-rev18_144,period_ns,6.944
cutbank_asw-rev18_144,power_mw,59.6684
cutbank_asw-rev18_144,setup_slack_ns,0.084405
cutbank_asw-rev18_144,synth_cells,29477
cutbank_asw-rev18_144,timed_endpoints,21061
cutbank_asw-rev18_144,wire_length_um,1.56084e+06
cutbank_asw_144,bench_cycles_per_row,7224
cutbank_asw_144,cell_area_um2,614851
cutbank_asw_144,core_area_um2,1.80328e+06
cutbank_asw_144,die_area_um2,1.8632e+06
cutbank_asw_144,excepted_endpoints,1133
cutbank_asw_144,exceptions,10
cutbank_asw_144,hold_slack_ns,0.117606
cutbank_asw_144,max_delays_ns,44
cutbank_asw_144,period_ns,6.944
cutbank_asw_144,power_mw,59.9216
cutbank_asw_144,setup_slack_ns,0.071406
cutbank_asw_144,synth_cells,29416
cutbank_asw_144,timed_endpoints,21061
cutbank_asw_144,wire_length_um,1.56633e+06
