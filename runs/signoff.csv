name,figure,value
frl_bridge,bench_raster_mpix_s,2385.2
frl_bridge,cell_area_um2,6956.06
frl_bridge,core_area_um2,28740.1
frl_bridge,die_area_um2,30317.1
frl_bridge,excepted_endpoints,34661
frl_bridge,exceptions,43
frl_bridge,hold_slack_ns,0.007055
frl_bridge,max_delays_ns,41.2752
frl_bridge,period_ns,0.941176
frl_bridge,power_mw,49.476
frl_bridge,setup_slack_ns,0.191262
frl_bridge,synth_cells,36641
frl_bridge,timed_endpoints,43432
frl_bridge,wire_length_um,301461
frl_bridge_fast,bench_raster_mpix_s,2385.2
frl_bridge_fast,cell_area_um2,6945.74
frl_bridge_fast,core_area_um2,28740.1
frl_bridge_fast,die_area_um2,30317.1
frl_bridge_fast,excepted_endpoints,34661
frl_bridge_fast,exceptions,43
frl_bridge_fast,hold_slack_ns,0.006843
frl_bridge_fast,max_delays_ns,41.084
frl_bridge_fast,period_ns,0.75
frl_bridge_fast,power_mw,56.6179
frl_bridge_fast,setup_slack_ns,0.075344
frl_bridge_fast,synth_cells,35532
frl_bridge_fast,timed_endpoints,43432
frl_bridge_fast,wire_length_um,321379
frl_bridge_lp,bench_raster_mpix_s,2385.2
frl_bridge_lp,cell_area_um2,6928.11
frl_bridge_lp,core_area_um2,28740.1
frl_bridge_lp,die_area_um2,30317.1
frl_bridge_lp,excepted_endpoints,34767
frl_bridge_lp,exceptions,43
frl_bridge_lp,hold_slack_ns,0.004303
frl_bridge_lp,max_delays_ns,41.2752
frl_bridge_lp,period_ns,0.941176
frl_bridge_lp,power_mw,29.0251
frl_bridge_lp,setup_slack_ns,0.178631
frl_bridge_lp,synth_cells,36620
frl_bridge_lp,timed_endpoints,43485
frl_bridge_lp,wire_length_um,334686
frl_bridge_status_fix,bench_raster_mpix_s,2385.2
frl_bridge_status_fix,cell_area_um2,6899.56
frl_bridge_status_fix,core_area_um2,28740.1
frl_bridge_status_fix,die_area_um2,30317.1
frl_bridge_status_fix,excepted_endpoints,34663
frl_bridge_status_fix,exceptions,43
frl_bridge_status_fix,hold_slack_ns,0.007227
frl_bridge_status_fix,max_delays_ns,41.2752
frl_bridge_status_fix,period_ns,0.941176
frl_bridge_status_fix,power_mw,49.5874
frl_bridge_status_fix,setup_slack_ns,0.167133
frl_bridge_status_fix,synth_cells,36595
frl_bridge_status_fix,timed_endpoints,43437
frl_bridge_status_fix,wire_length_um,309450
