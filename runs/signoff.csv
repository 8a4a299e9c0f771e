name,figure,value
dcc_chip,bench_record_cycles,18
dcc_chip,cell_area_um2,712691
dcc_chip,core_area_um2,5.00757e+06
dcc_chip,die_area_um2,8.78245e+06
dcc_chip,excepted_endpoints,1614
dcc_chip,exceptions,14
dcc_chip,hold_slack_ns,0.051527
dcc_chip,max_delays_ns,19
dcc_chip,multicycles,3
dcc_chip,period_ns,10
dcc_chip,power_mw,101.924
dcc_chip,setup_slack_ns,-0.207273
dcc_chip,synth_cells,26499
dcc_chip,timed_endpoints,29572
dcc_chip,wire_length_um,2.42872e+06
