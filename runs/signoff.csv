name,figure,value
macoma_rast,bench_quad_latency_cycles,6
macoma_rast,bench_quads_per_cycle,0.9689
macoma_rast,bench_update_visibility_cycles,4
macoma_rast,cell_area_um2,14390.3
macoma_rast,core_area_um2,45473.3
macoma_rast,die_area_um2,49018
macoma_rast,excepted_endpoints,300
macoma_rast,exceptions,8
macoma_rast,hold_slack_ns,0.007701
macoma_rast,max_delays_ns,0.8
macoma_rast,period_ns,0.941176
macoma_rast,power_mw,65.7199
macoma_rast,setup_slack_ns,0.002564
macoma_rast,synth_cells,93494
macoma_rast,timed_endpoints,57566
macoma_rast,wire_length_um,617310
