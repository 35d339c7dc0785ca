name,figure,value
jaipur_rx,bench_search_cycles,5357
jaipur_rx,cell_area_um2,686744
jaipur_rx,core_area_um2,6.7073e+06
jaipur_rx,die_area_um2,6.76683e+06
jaipur_rx,excepted_endpoints,93
jaipur_rx,exceptions,11
jaipur_rx,hold_slack_ns,0.039575
jaipur_rx,max_delays_ns,62.3214
jaipur_rx,period_ns,13.3333
jaipur_rx,power_mw,137.034
jaipur_rx,setup_slack_ns,0.166542
jaipur_rx,synth_cells,51573
jaipur_rx,timed_endpoints,43704
jaipur_rx,wire_length_um,2.87461e+06
