name,figure,value
vcache,bench_list_tris_per_kcycle,666.6
vcache,bench_lookups_per_kcycle,2000
vcache,bench_min_lookahead,95
vcache,bench_return_to_setup_cycles,5
vcache,bench_strip_tris_per_kcycle,1000
vcache,cell_area_um2,10145.7
vcache,core_area_um2,41441.3
vcache,die_area_um2,42633.4
vcache,excepted_endpoints,0
vcache,exceptions,1
vcache,hold_slack_ns,0.006596
vcache,period_ns,1.111
vcache,power_mw,46.9894
vcache,setup_slack_ns,0.024401
vcache,synth_cells,60239
vcache,timed_endpoints,58536
vcache,wire_length_um,621705
vcache_1ghz,bench_list_tris_per_kcycle,666.6
vcache_1ghz,bench_lookups_per_kcycle,2000
vcache_1ghz,bench_min_lookahead,95
vcache_1ghz,bench_return_to_setup_cycles,5
vcache_1ghz,bench_strip_tris_per_kcycle,1000
vcache_1ghz,cell_area_um2,10177.3
vcache_1ghz,core_area_um2,41441.3
vcache_1ghz,die_area_um2,42633.4
vcache_1ghz,excepted_endpoints,0
vcache_1ghz,exceptions,1
vcache_1ghz,hold_slack_ns,0.006268
vcache_1ghz,period_ns,1
vcache_1ghz,power_mw,49.2238
vcache_1ghz,setup_slack_ns,0.004439
vcache_1ghz,synth_cells,60239
vcache_1ghz,timed_endpoints,58536
vcache_1ghz,wire_length_um,622340
vcache_eco1,bench_list_tris_per_kcycle,666.6
vcache_eco1,bench_lookups_per_kcycle,2000
vcache_eco1,bench_min_lookahead,95
vcache_eco1,bench_return_to_setup_cycles,5
vcache_eco1,bench_strip_tris_per_kcycle,1000
vcache_eco1,cell_area_um2,10018.7
vcache_eco1,core_area_um2,41441.3
vcache_eco1,die_area_um2,42633.4
vcache_eco1,excepted_endpoints,0
vcache_eco1,exceptions,2
vcache_eco1,hold_slack_ns,0.006352
vcache_eco1,period_ns,1.111
vcache_eco1,power_mw,47.058
vcache_eco1,setup_slack_ns,0.047197
vcache_eco1,synth_cells,59778
vcache_eco1,timed_endpoints,47240
vcache_eco1,wire_length_um,589984
