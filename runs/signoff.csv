name,figure,value
pims,bench_peak_queue_occupancy,3
pims,bench_uop_latency_cycles,7
pims,bench_uops_per_cycle,1
pims,cell_area_um2,6748.08
pims,core_area_um2,34721.4
pims,die_area_um2,36447.7
pims,excepted_endpoints,298
pims,exceptions,25
pims,hold_slack_ns,0.009758
pims,max_delays_ns,6.25
pims,period_ns,1.25
pims,power_mw,60.6809
pims,setup_slack_ns,0.059543
pims,synth_cells,42774
pims,timed_endpoints,47198
pims,wire_length_um,370786
