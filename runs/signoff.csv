name,figure,value
pims,bench_peak_queue_occupancy,3
pims,bench_uop_latency_cycles,7
pims,bench_uops_per_cycle,1
pims,cell_area_um2,11495.8
pims,core_area_um2,34721.4
pims,die_area_um2,36447.7
pims,excepted_endpoints,298
pims,exceptions,25
pims,hold_slack_ns,0.008484
pims,max_delays_ns,6.25
pims,period_ns,1.25
pims,power_mw,63.0167
pims,setup_slack_ns,-0.006101
pims,synth_cells,62839
pims,timed_endpoints,91021
pims,wire_length_um,584354
