name,figure,value
pce,bench_hit_beats_per_kcycle,1000
pce,bench_spill_beats_per_kcycle,977
pce,cell_area_um2,9419.39
pce,core_area_um2,46012.4
pce,die_area_um2,47631.4
pce,excepted_endpoints,8976
pce,exceptions,20
pce,hold_slack_ns,0.007362
pce,max_delays_ns,16.909
pce,period_ns,0.909
pce,power_mw,110.258
pce,setup_slack_ns,0.006219
pce,synth_cells,55253
pce,timed_endpoints,51437
pce,wire_length_um,806215
