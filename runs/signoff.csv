name,figure,value
pbc_top,bench_cycles,3753
pbc_top,bench_cycles_per_vertex,3.1413
pbc_top,bench_header_cycles_max,21
pbc_top,cell_area_um2,11858.7
pbc_top,core_area_um2,56407.1
pbc_top,die_area_um2,57501.2
pbc_top,excepted_endpoints,952
pbc_top,exceptions,14
pbc_top,hold_slack_ns,0.000749
pbc_top,max_delays_ns,1
pbc_top,period_ns,1
pbc_top,power_mw,120.039
pbc_top,setup_slack_ns,0.020687
pbc_top,synth_cells,77306
pbc_top,timed_endpoints,63618
pbc_top,wire_length_um,855647
