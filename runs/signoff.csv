name,figure,value
hsr_tile,bench_token_latency_cycles,11
hsr_tile,cell_area_um2,6591.49
hsr_tile,core_area_um2,10881.5
hsr_tile,die_area_um2,11343.6
hsr_tile,excepted_endpoints,8
hsr_tile,exceptions,4
hsr_tile,hold_slack_ns,0.004538
hsr_tile,period_ns,0.8889
hsr_tile,power_mw,16.6362
hsr_tile,setup_slack_ns,0.023775
hsr_tile,synth_cells,42637
hsr_tile,timed_endpoints,47612
hsr_tile,wire_length_um,239937
hsr_top,bench_pixel_views_per_kcycle,1976
hsr_top,cell_area_um2,4369.07
hsr_top,core_area_um2,118810
hsr_top,die_area_um2,120505
hsr_top,excepted_endpoints,2175
hsr_top,exceptions,17
hsr_top,hold_slack_ns,0.006769
hsr_top,max_delays_ns,3.3889
hsr_top,period_ns,0.8889
hsr_top,power_mw,175.418
hsr_top,setup_slack_ns,0.010891
hsr_top,synth_cells,20113
hsr_top,timed_endpoints,34959
hsr_top,wire_length_um,468251
hsr_top_visible_count,bench_pixel_views_per_kcycle,1976
hsr_top_visible_count,cell_area_um2,4374.2
hsr_top_visible_count,core_area_um2,118810
hsr_top_visible_count,die_area_um2,120505
hsr_top_visible_count,excepted_endpoints,2175
hsr_top_visible_count,exceptions,17
hsr_top_visible_count,hold_slack_ns,0.003913
hsr_top_visible_count,max_delays_ns,3.3889
hsr_top_visible_count,period_ns,0.8889
hsr_top_visible_count,power_mw,175.415
hsr_top_visible_count,setup_slack_ns,0.006214
hsr_top_visible_count,synth_cells,20145
hsr_top_visible_count,timed_endpoints,34959
hsr_top_visible_count,wire_length_um,478174
