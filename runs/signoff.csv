name,figure,value
dre,bench_samples_per_clock,1
dre,bench_steady_from_ns,5854
dre,bench_steady_to_ns,63488
dre,cell_area_um2,2.07742e+06
dre,core_area_um2,5.05713e+06
dre,die_area_um2,5.25445e+06
dre,excepted_endpoints,61988
dre,exceptions,40
dre,hold_slack_ns,0.065196
dre,max_delays_ns,57.82
dre,period_ns,7.82
dre,power_mw,201.376
dre,setup_slack_ns,0.690551
dre,synth_cells,120667
dre,timed_endpoints,74631
dre,wire_length_um,5.96143e+06
