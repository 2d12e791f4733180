name,figure,value
pims,bench_peak_queue_occupancy,3
pims,bench_uop_latency_cycles,7
pims,bench_uops_per_cycle,1
pims,cell_area_um2,6138.63
pims,core_area_um2,34721.4
pims,die_area_um2,36447.7
pims,excepted_endpoints,298
pims,exceptions,26
pims,hold_slack_ns,0.007873
pims,max_delays_ns,6.25
pims,period_ns,1.25
pims,power_mw,60.4109
pims,setup_slack_ns,0.086107
pims,synth_cells,38025
pims,timed_endpoints,36452
pims,wire_length_um,336755
pims_eco1,bench_peak_queue_occupancy,3
pims_eco1,bench_uop_latency_cycles,7
pims_eco1,bench_uops_per_cycle,1
pims_eco1,cell_area_um2,6145.16
pims_eco1,core_area_um2,34721.4
pims_eco1,die_area_um2,36447.7
pims_eco1,excepted_endpoints,298
pims_eco1,exceptions,26
pims_eco1,hold_slack_ns,0.007873
pims_eco1,max_delays_ns,6.25
pims_eco1,period_ns,1.25
pims_eco1,power_mw,60.4116
pims_eco1,setup_slack_ns,0.08722
pims_eco1,synth_cells,38043
pims_eco1,timed_endpoints,36452
pims_eco1,wire_length_um,339124
