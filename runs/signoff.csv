name,figure,value
bagley_dml,bench_pairs_per_cycle,1
bagley_dml,cell_area_um2,1.1821e+06
bagley_dml,core_area_um2,5.42366e+06
bagley_dml,die_area_um2,5.48779e+06
bagley_dml,excepted_endpoints,56850
bagley_dml,exceptions,75
bagley_dml,hold_slack_ns,0.099407
bagley_dml,max_delays_ns,162.74
bagley_dml,period_ns,8.888
bagley_dml,power_mw,111.068
bagley_dml,setup_slack_ns,0.188259
bagley_dml,synth_cells,83059
bagley_dml,timed_endpoints,194357
bagley_dml,wire_length_um,5.41207e+06
bagley_dml-eco1,bench_pairs_per_cycle,1
bagley_dml-eco1,cell_area_um2,1.10496e+06
bagley_dml-eco1,core_area_um2,5.42366e+06
bagley_dml-eco1,die_area_um2,5.48779e+06
bagley_dml-eco1,excepted_endpoints,6652
bagley_dml-eco1,exceptions,48
bagley_dml-eco1,hold_slack_ns,0.103566
bagley_dml-eco1,max_delays_ns,78.888
bagley_dml-eco1,period_ns,8.888
bagley_dml-eco1,power_mw,212.038
bagley_dml-eco1,setup_slack_ns,0.267462
bagley_dml-eco1,synth_cells,83036
bagley_dml-eco1,timed_endpoints,127944
bagley_dml-eco1,wire_length_um,4.83471e+06
bagley_dml-eco2,bench_pairs_per_cycle,1
bagley_dml-eco2,cell_area_um2,1.13059e+06
bagley_dml-eco2,core_area_um2,5.42366e+06
bagley_dml-eco2,die_area_um2,5.48779e+06
bagley_dml-eco2,excepted_endpoints,6652
bagley_dml-eco2,exceptions,48
bagley_dml-eco2,hold_slack_ns,0.103558
bagley_dml-eco2,max_delays_ns,78.888
bagley_dml-eco2,period_ns,8.888
bagley_dml-eco2,power_mw,212.087
bagley_dml-eco2,setup_slack_ns,0.263358
bagley_dml-eco2,synth_cells,83156
bagley_dml-eco2,timed_endpoints,127944
bagley_dml-eco2,wire_length_um,4.85392e+06
bagley_dml-spares,bench_pairs_per_cycle,1
bagley_dml-spares,cell_area_um2,1.13059e+06
bagley_dml-spares,core_area_um2,5.42366e+06
bagley_dml-spares,die_area_um2,5.48779e+06
bagley_dml-spares,excepted_endpoints,6652
bagley_dml-spares,exceptions,48
bagley_dml-spares,hold_slack_ns,0.103558
bagley_dml-spares,max_delays_ns,78.888
bagley_dml-spares,period_ns,8.888
bagley_dml-spares,power_mw,212.086
bagley_dml-spares,setup_slack_ns,0.263358
bagley_dml-spares,synth_cells,83036
bagley_dml-spares,timed_endpoints,127944
bagley_dml-spares,wire_length_um,4.8534e+06
