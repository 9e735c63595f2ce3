name,figure,value
pfe,bench_pair_cycles,32768
pfe,bench_region_cycles,33337
pfe,cell_area_um2,22164.9
pfe,core_area_um2,46906.1
pfe,die_area_um2,48908.6
pfe,excepted_endpoints,332
pfe,exceptions,22
pfe,hold_slack_ns,0.005805
pfe,max_delays_ns,0.714
pfe,period_ns,0.714
pfe,power_mw,118.426
pfe,setup_slack_ns,0.02247
pfe,synth_cells,116490
pfe,timed_endpoints,119600
pfe,wire_length_um,785765
