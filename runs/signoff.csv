name,figure,value
shaper_slice,bench_late_grants,2
shaper_slice,bench_max_lateness_cycles,61
shaper_slice,bench_mpps,595.2
shaper_slice,bench_one_slot_grants_per_1500_cycles,1000
shaper_slice,bench_slice_grant_latency_cycles,5
shaper_slice,cell_area_um2,9942.26
shaper_slice,core_area_um2,29481.9
shaper_slice,die_area_um2,30233.1
shaper_slice,excepted_endpoints,8
shaper_slice,exceptions,4
shaper_slice,hold_slack_ns,0.009898
shaper_slice,max_delays_ns,1.12
shaper_slice,period_ns,1.12
shaper_slice,power_mw,94.6881
shaper_slice,setup_slack_ns,0.006433
shaper_slice,synth_cells,64961
shaper_slice,timed_endpoints,35968
shaper_slice,wire_length_um,583810
smilax_shp,bench_clear_cycles,2071
smilax_shp,bench_cycles,5660
smilax_shp,bench_grant_latency_cycles,8
smilax_shp,bench_mpps,2381
smilax_shp,bench_window_end_ns,4165.8
smilax_shp,bench_window_start_ns,805.8
smilax_shp,cell_area_um2,2739.58
smilax_shp,core_area_um2,259654
smilax_shp,die_area_um2,262972
smilax_shp,excepted_endpoints,454
smilax_shp,exceptions,12
smilax_shp,hold_slack_ns,0.005073
smilax_shp,max_delays_ns,1.12
smilax_shp,period_ns,1.12
smilax_shp,power_mw,422.531
smilax_shp,setup_slack_ns,0.011384
smilax_shp,synth_cells,12576
smilax_shp,timed_endpoints,14180
smilax_shp,wire_length_um,205232
