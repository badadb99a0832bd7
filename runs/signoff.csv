name,figure,value
abelia_sc,bench_interval_cycles,48
abelia_sc,bench_latency_cycles,141
abelia_sc,cell_area_um2,5458.9
abelia_sc,core_area_um2,79833.9
abelia_sc,die_area_um2,82533.9
abelia_sc,excepted_endpoints,80
abelia_sc,exceptions,4
abelia_sc,hold_slack_ns,0.005111
abelia_sc,period_ns,0.8
abelia_sc,power_mw,134.246
abelia_sc,setup_slack_ns,0.017147
abelia_sc,synth_cells,21936
abelia_sc,timed_endpoints,50452
abelia_sc,wire_length_um,321158
abelia_sc_strip_mask,bench_interval_cycles,48
abelia_sc_strip_mask,bench_latency_cycles,141
abelia_sc_strip_mask,cell_area_um2,5472.22
abelia_sc_strip_mask,core_area_um2,79833.9
abelia_sc_strip_mask,die_area_um2,82533.9
abelia_sc_strip_mask,energy_per_cycle_pj,107.42
abelia_sc_strip_mask,excepted_endpoints,80
abelia_sc_strip_mask,exceptions,4
abelia_sc_strip_mask,hold_slack_ns,0.005117
abelia_sc_strip_mask,period_ns,0.8
abelia_sc_strip_mask,power_mw,134.275
abelia_sc_strip_mask,setup_slack_ns,0.01636
abelia_sc_strip_mask,synth_cells,21217
abelia_sc_strip_mask,timed_endpoints,50486
abelia_sc_strip_mask,wire_length_um,324387
road_tile,bench_interval_cycles,48
road_tile,bench_latency_cycles,141
road_tile,cell_area_um2,1755.49
road_tile,core_area_um2,2815.54
road_tile,die_area_um2,2944.14
road_tile,excepted_endpoints,0
road_tile,exceptions,2
road_tile,hold_slack_ns,0.00491
road_tile,period_ns,0.8
road_tile,power_mw,2.84135
road_tile,setup_slack_ns,0.018433
road_tile,synth_cells,10683
road_tile,timed_endpoints,8766
road_tile,wire_length_um,62370
