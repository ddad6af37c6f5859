name,figure,value
t2_demap,bench_qam256_cells_per_kcycle,228
t2_demap,cell_area_um2,15355
t2_demap,core_area_um2,80607.6
t2_demap,die_area_um2,83089.4
t2_demap,excepted_endpoints,720
t2_demap,exceptions,9
t2_demap,hold_slack_ns,0.006183
t2_demap,max_delays_ns,11.468
t2_demap,period_ns,0.943
t2_demap,power_mw,105.576
t2_demap,setup_slack_ns,0.009112
t2_demap,synth_cells,102449
t2_demap,timed_endpoints,61568
t2_demap,wire_length_um,844036
