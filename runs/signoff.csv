name,figure,value
eqic,bench_pair_cycles,54
eqic,cell_area_um2,1.13085e+06
eqic,core_area_um2,2.49680e+06
eqic,die_area_um2,2.57020e+06
eqic,excepted_endpoints,18724
eqic,exceptions,8
eqic,hold_slack_ns,0.105441
eqic,max_delays_ns,27.27
eqic,period_ns,7.27
eqic,power_mw,73.9454
eqic,setup_slack_ns,0.389218
eqic,synth_cells,51069
eqic,timed_endpoints,52795
eqic,wire_length_um,4.12308e+06
