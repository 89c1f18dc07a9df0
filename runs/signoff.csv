name,figure,value
eqic,bench_pair_cycles,54
eqic,cell_area_um2,1.11087e+06
eqic,core_area_um2,2.4968e+06
eqic,die_area_um2,2.5702e+06
eqic,excepted_endpoints,18606
eqic,exceptions,8
eqic,hold_slack_ns,0.104784
eqic,max_delays_ns,27.27
eqic,period_ns,7.27
eqic,power_mw,52.0328
eqic,setup_slack_ns,0.428638
eqic,synth_cells,47774
eqic,timed_endpoints,53059
eqic,wire_length_um,4.01695e+06
eqic-eco,bench_pair_cycles,54
eqic-eco,cell_area_um2,1.13085e+06
eqic-eco,core_area_um2,2.4968e+06
eqic-eco,die_area_um2,2.5702e+06
eqic-eco,excepted_endpoints,18728
eqic-eco,exceptions,8
eqic-eco,hold_slack_ns,0.105441
eqic-eco,max_delays_ns,27.27
eqic-eco,period_ns,7.27
eqic-eco,power_mw,73.9491
eqic-eco,setup_slack_ns,0.389218
eqic-eco,synth_cells,51345
eqic-eco,timed_endpoints,52802
eqic-eco,wire_length_um,4.12721e+06
