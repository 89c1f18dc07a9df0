name,figure,value
eqic,bench_pair_cycles,54
eqic,cell_area_um2,1.06084e+06
eqic,core_area_um2,2.4968e+06
eqic,die_area_um2,2.5702e+06
eqic,excepted_endpoints,17484
eqic,exceptions,8
eqic,hold_slack_ns,0.102766
eqic,max_delays_ns,27.27
eqic,period_ns,7.27
eqic,power_mw,73.1394
eqic,setup_slack_ns,0.145
eqic,synth_cells,49996
eqic,timed_endpoints,52516
eqic,wire_length_um,4.21507e+06
