name,figure,value
vertex_finder,bench_event_cycles,635
vertex_finder,bench_iteration_cycles,104
vertex_finder,cell_area_um2,11085.6
vertex_finder,core_area_um2,29533.3
vertex_finder,die_area_um2,31069
vertex_finder,excepted_endpoints,1260
vertex_finder,exceptions,8
vertex_finder,hold_slack_ns,0.001057
vertex_finder,max_delays_ns,1.188
vertex_finder,period_ns,1.188
vertex_finder,power_mw,160.231
vertex_finder,setup_slack_ns,0.024819
vertex_finder,synth_cells,78213
vertex_finder,timed_endpoints,40526
vertex_finder,wire_length_um,514264
vertex_finder_eco,bench_event_cycles,635
vertex_finder_eco,bench_iteration_cycles,104
vertex_finder_eco,cell_area_um2,11092.6
vertex_finder_eco,core_area_um2,29533.3
vertex_finder_eco,die_area_um2,31069
vertex_finder_eco,excepted_endpoints,1260
vertex_finder_eco,exceptions,8
vertex_finder_eco,hold_slack_ns,0.004408
vertex_finder_eco,max_delays_ns,1.188
vertex_finder_eco,period_ns,1.188
vertex_finder_eco,power_mw,160.238
vertex_finder_eco,setup_slack_ns,0.024864
vertex_finder_eco,synth_cells,77665
vertex_finder_eco,timed_endpoints,40526
vertex_finder_eco,wire_length_um,518826
