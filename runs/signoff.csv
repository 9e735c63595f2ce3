name,figure,value
pfe,bench_pair_cycles,32768
pfe,bench_region_cycles,33337
pfe,bench_stream_end_ns,207949
pfe,bench_stream_start_ns,112462
pfe,cell_area_um2,21920.2
pfe,core_area_um2,46906.1
pfe,die_area_um2,48908.6
pfe,excepted_endpoints,332
pfe,exceptions,21
pfe,hold_slack_ns,0.008674
pfe,max_delays_ns,0.714
pfe,period_ns,0.714
pfe,power_mw,100.828
pfe,setup_slack_ns,0.021932
pfe,synth_cells,117060
pfe,timed_endpoints,150229
pfe,wire_length_um,862920
pfe_eco,bench_pair_cycles,32768
pfe_eco,bench_region_cycles,33337
pfe_eco,bench_stream_end_ns,207949
pfe_eco,bench_stream_start_ns,112462
pfe_eco,cell_area_um2,21670
pfe_eco,core_area_um2,46906.1
pfe_eco,die_area_um2,48908.6
pfe_eco,excepted_endpoints,332
pfe_eco,exceptions,22
pfe_eco,hold_slack_ns,0.008753
pfe_eco,max_delays_ns,0.714
pfe_eco,period_ns,0.714
pfe_eco,power_mw,99.0866
pfe_eco,setup_slack_ns,0.011803
pfe_eco,synth_cells,117196
pfe_eco,timed_endpoints,120648
pfe_eco,wire_length_um,859658
