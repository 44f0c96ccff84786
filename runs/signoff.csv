name,figure,value
shaper_slice,bench_late_grants,0
shaper_slice,bench_max_lateness_cycles,59
shaper_slice,bench_mpps,595.2
shaper_slice,bench_one_slot_grants_per_1500_cycles,1000
shaper_slice,bench_slice_grant_latency_cycles,5
shaper_slice,cell_area_um2,10144.8
shaper_slice,core_area_um2,29481.9
shaper_slice,die_area_um2,30233.1
shaper_slice,excepted_endpoints,8
shaper_slice,exceptions,4
shaper_slice,hold_slack_ns,0.013467
shaper_slice,max_delays_ns,1.12
shaper_slice,period_ns,1.12
shaper_slice,power_mw,95.2009
shaper_slice,setup_slack_ns,-0.107462
shaper_slice,synth_cells,66159
shaper_slice,timed_endpoints,37403
shaper_slice,wire_length_um,583439
