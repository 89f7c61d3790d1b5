name,figure,value
dre,bench_samples_per_clock,1
dre,bench_steady_from_ns,5854
dre,bench_steady_to_ns,63488
dre,cell_area_um2,2.07083e+06
dre,core_area_um2,5.05713e+06
dre,die_area_um2,5.25445e+06
dre,excepted_endpoints,61998
dre,exceptions,40
dre,hold_slack_ns,0.057222
dre,max_delays_ns,57.82
dre,period_ns,7.82
dre,power_mw,200.691
dre,setup_slack_ns,0.422879
dre,synth_cells,120559
dre,timed_endpoints,74640
dre,wire_length_um,5.76488e+06
dre_g140,bench_samples_per_clock,1
dre_g140,bench_steady_from_ns,5227
dre_g140,bench_steady_to_ns,56684
dre_g140,cell_area_um2,2.07083e+06
dre_g140,core_area_um2,5.05713e+06
dre_g140,die_area_um2,5.25445e+06
dre_g140,excepted_endpoints,61998
dre_g140,exceptions,40
dre_g140,hold_slack_ns,0.057222
dre_g140,max_delays_ns,56.982
dre_g140,period_ns,6.982
dre_g140,power_mw,223.88
dre_g140,setup_slack_ns,-0.415121
dre_g140,synth_cells,120559
dre_g140,timed_endpoints,74640
dre_g140,wire_length_um,5.76488e+06
