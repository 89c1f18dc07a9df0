name,figure,value
eqic,bench_pair_cycles,54
eqic,cell_area_um2,1.15881e+06
eqic,core_area_um2,2.4968e+06
eqic,die_area_um2,2.5702e+06
eqic,excepted_endpoints,18722
eqic,exceptions,8
eqic,hold_slack_ns,0.1096
eqic,max_delays_ns,27.27
eqic,period_ns,7.27
eqic,power_mw,75.2806
eqic,setup_slack_ns,0.153699
eqic,synth_cells,51171
eqic,timed_endpoints,52793
eqic,wire_length_um,4.1927e+06
