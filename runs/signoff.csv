name,figure,value
douz_gme-routed,bench_fit_cycles,156182
douz_gme-routed,bench_idle_end_ns,288631
douz_gme-routed,bench_idle_start_ns,285075
douz_gme-routed,bench_load_end_ns,14663.7
douz_gme-routed,bench_load_start_ns,7409.41
douz_gme-routed,bench_pass_cycles,25858
douz_gme-routed,cell_area_um2,10592.9
douz_gme-routed,core_area_um2,74930.8
douz_gme-routed,die_area_um2,77334.3
douz_gme-routed,excepted_endpoints,2414
douz_gme-routed,exceptions,9
douz_gme-routed,hold_slack_ns,0.00546
douz_gme-routed,max_delays_ns,5.167
douz_gme-routed,period_ns,0.889
douz_gme-routed,power_mw,72.2519
douz_gme-routed,setup_slack_ns,0.008786
douz_gme-routed,synth_cells,62688
douz_gme-routed,timed_endpoints,40458
douz_gme-routed,wire_length_um,557917
