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
dre_eco1,bench_samples_per_clock,1
dre_eco1,bench_steady_from_ns,5854
dre_eco1,bench_steady_to_ns,63488
dre_eco1,cell_area_um2,2.07124e+06
dre_eco1,core_area_um2,5.05713e+06
dre_eco1,die_area_um2,5.25445e+06
dre_eco1,excepted_endpoints,61584
dre_eco1,exceptions,40
dre_eco1,hold_slack_ns,0.050885
dre_eco1,max_delays_ns,57.82
dre_eco1,period_ns,7.82
dre_eco1,power_mw,202.259
dre_eco1,setup_slack_ns,0.784259
dre_eco1,synth_cells,120667
dre_eco1,timed_endpoints,74328
dre_eco1,wire_length_um,5.96398e+06
