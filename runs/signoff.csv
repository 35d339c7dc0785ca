name,figure,value
jaipur_rx,bench_search_cycles,5357
jaipur_rx,cell_area_um2,673676
jaipur_rx,core_area_um2,6.64798e+06
jaipur_rx,die_area_um2,6.76683e+06
jaipur_rx,excepted_endpoints,93
jaipur_rx,exceptions,11
jaipur_rx,hold_slack_ns,0.040112
jaipur_rx,max_delays_ns,62.3214
jaipur_rx,period_ns,13.3333
jaipur_rx,power_mw,134.994
jaipur_rx,setup_slack_ns,0.404354
jaipur_rx,synth_cells,50117
jaipur_rx,timed_endpoints,42814
jaipur_rx,wire_length_um,2.83783e+06
