name,figure,value
dcc_chip,bench_record_cycles,18
dcc_chip,cell_area_um2,724267
dcc_chip,core_area_um2,5.00757e+06
dcc_chip,die_area_um2,8.78245e+06
dcc_chip,excepted_endpoints,1610
dcc_chip,exceptions,14
dcc_chip,hold_slack_ns,0.05726
dcc_chip,max_delays_ns,19
dcc_chip,multicycles,3
dcc_chip,period_ns,10
dcc_chip,power_mw,102.268
dcc_chip,setup_slack_ns,0.379432
dcc_chip,synth_cells,26511
dcc_chip,timed_endpoints,29600
dcc_chip,wire_length_um,2.44253e+06
dcc_chip_111,bench_record_cycles,18
dcc_chip_111,cell_area_um2,716501
dcc_chip_111,core_area_um2,5.00757e+06
dcc_chip_111,die_area_um2,8.78245e+06
dcc_chip_111,excepted_endpoints,1610
dcc_chip_111,exceptions,14
dcc_chip_111,hold_slack_ns,0.059528
dcc_chip_111,max_delays_ns,23
dcc_chip_111,multicycles,3
dcc_chip_111,period_ns,9
dcc_chip_111,power_mw,107.159
dcc_chip_111,setup_slack_ns,0.175754
dcc_chip_111,synth_cells,26377
dcc_chip_111,timed_endpoints,29610
dcc_chip_111,wire_length_um,2.47223e+06
dcc_chip_compact,bench_record_cycles,18
dcc_chip_compact,cell_area_um2,717243
dcc_chip_compact,core_area_um2,3.86358e+06
dcc_chip_compact,die_area_um2,7.24342e+06
dcc_chip_compact,excepted_endpoints,1610
dcc_chip_compact,exceptions,14
dcc_chip_compact,hold_slack_ns,0.055432
dcc_chip_compact,max_delays_ns,19
dcc_chip_compact,multicycles,3
dcc_chip_compact,period_ns,10
dcc_chip_compact,power_mw,101.382
dcc_chip_compact,setup_slack_ns,0.359873
dcc_chip_compact,synth_cells,26448
dcc_chip_compact,timed_endpoints,29605
dcc_chip_compact,wire_length_um,2.47468e+06
dcc_chip_compact_eco,bench_record_cycles,18
dcc_chip_compact_eco,cell_area_um2,717243
dcc_chip_compact_eco,core_area_um2,3.86358e+06
dcc_chip_compact_eco,die_area_um2,7.24342e+06
dcc_chip_compact_eco,excepted_endpoints,1610
dcc_chip_compact_eco,exceptions,14
dcc_chip_compact_eco,hold_slack_ns,0.055432
dcc_chip_compact_eco,max_delays_ns,19
dcc_chip_compact_eco,multicycles,3
dcc_chip_compact_eco,period_ns,10
dcc_chip_compact_eco,power_mw,101.4
dcc_chip_compact_eco,setup_slack_ns,0.361573
dcc_chip_compact_eco,synth_cells,26359
dcc_chip_compact_eco,timed_endpoints,29605
dcc_chip_compact_eco,wire_length_um,2.49877e+06
dcc_chip_eco,bench_record_cycles,18
dcc_chip_eco,cell_area_um2,726867
dcc_chip_eco,core_area_um2,5.00757e+06
dcc_chip_eco,die_area_um2,8.78245e+06
dcc_chip_eco,excepted_endpoints,1610
dcc_chip_eco,exceptions,14
dcc_chip_eco,hold_slack_ns,0.057265
dcc_chip_eco,max_delays_ns,19
dcc_chip_eco,multicycles,3
dcc_chip_eco,period_ns,10
dcc_chip_eco,power_mw,102.34
dcc_chip_eco,setup_slack_ns,0.379411
dcc_chip_eco,synth_cells,26448
dcc_chip_eco,timed_endpoints,29605
dcc_chip_eco,wire_length_um,2.47817e+06
dcc_chip_shallow,bench_record_cycles,18
dcc_chip_shallow,cell_area_um2,697662
dcc_chip_shallow,core_area_um2,2.97107e+06
dcc_chip_shallow,die_area_um2,5.99976e+06
dcc_chip_shallow,excepted_endpoints,1482
dcc_chip_shallow,exceptions,14
dcc_chip_shallow,hold_slack_ns,0.090223
dcc_chip_shallow,max_delays_ns,19
dcc_chip_shallow,multicycles,3
dcc_chip_shallow,period_ns,10
dcc_chip_shallow,power_mw,100.289
dcc_chip_shallow,setup_slack_ns,0.396012
dcc_chip_shallow,synth_cells,25864
dcc_chip_shallow,timed_endpoints,28828
dcc_chip_shallow,wire_length_um,2.29814e+06
