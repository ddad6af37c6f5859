name,figure,value
t2_demap,bench_qam256_cells_per_kcycle,296
t2_demap,cell_area_um2,18372.4
t2_demap,core_area_um2,83958.6
t2_demap,die_area_um2,86491.1
t2_demap,excepted_endpoints,720
t2_demap,exceptions,9
t2_demap,hold_slack_ns,-0.009347
t2_demap,max_delays_ns,11.468
t2_demap,period_ns,0.943
t2_demap,power_mw,113.861
t2_demap,setup_slack_ns,0.004504
t2_demap,synth_cells,116622
t2_demap,timed_endpoints,62934
t2_demap,wire_length_um,878537
