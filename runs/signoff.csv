name,figure,value
douz_gme-routed,bench_fit_cycles,156182
douz_gme-routed,bench_idle_end_ns,288631
douz_gme-routed,bench_idle_start_ns,285075
douz_gme-routed,bench_load_end_ns,14663.7
douz_gme-routed,bench_load_start_ns,7409.41
douz_gme-routed,bench_pass_cycles,25858
douz_gme-routed,cell_area_um2,10646.6
douz_gme-routed,core_area_um2,74930.8
douz_gme-routed,die_area_um2,77334.3
douz_gme-routed,excepted_endpoints,2420
douz_gme-routed,exceptions,9
douz_gme-routed,hold_slack_ns,0.012881
douz_gme-routed,max_delays_ns,5.167
douz_gme-routed,period_ns,0.889
douz_gme-routed,power_mw,96.2538
douz_gme-routed,setup_slack_ns,0.030356
douz_gme-routed,synth_cells,63983
douz_gme-routed,timed_endpoints,40973
douz_gme-routed,wire_length_um,452407
douz_gme_ram_gates,bench_fit_cycles,156182
douz_gme_ram_gates,bench_idle_end_ns,288631
douz_gme_ram_gates,bench_idle_start_ns,285075
douz_gme_ram_gates,bench_load_end_ns,14663.7
douz_gme_ram_gates,bench_load_start_ns,7409.41
douz_gme_ram_gates,bench_pass_cycles,25858
douz_gme_ram_gates,cell_area_um2,10647.3
douz_gme_ram_gates,core_area_um2,74930.8
douz_gme_ram_gates,die_area_um2,77334.3
douz_gme_ram_gates,excepted_endpoints,2420
douz_gme_ram_gates,exceptions,9
douz_gme_ram_gates,hold_slack_ns,0.012881
douz_gme_ram_gates,max_delays_ns,5.167
douz_gme_ram_gates,period_ns,0.889
douz_gme_ram_gates,power_mw,72.8343
douz_gme_ram_gates,setup_slack_ns,0.030347
douz_gme_ram_gates,synth_cells,63992
douz_gme_ram_gates,timed_endpoints,40991
douz_gme_ram_gates,wire_length_um,452909
