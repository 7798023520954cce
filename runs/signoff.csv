name,figure,value
ptm,bench_idle_from_ns,1726.73
ptm,bench_idle_to_ns,5490.73
ptm,bench_load_from_ns,330.291
ptm,bench_load_to_ns,4568.56
ptm,bench_lone_summary_cycles,785
ptm,bench_snapshot_cycles,512
ptm,cell_area_um2,5202.7
ptm,core_area_um2,62563.8
ptm,die_area_um2,64743.6
ptm,excepted_endpoints,2460
ptm,exceptions,3
ptm,hold_slack_ns,0.004404
ptm,max_delays_ns,10.941
ptm,period_ns,0.941
ptm,power_mw,51.3482
ptm,setup_slack_ns,0.011065
ptm,synth_cells,26546
ptm,timed_endpoints,30394
ptm,wire_length_um,328011
ptm_lane,bench_idle_from_ns,1726.73
ptm_lane,bench_idle_to_ns,5490.73
ptm_lane,bench_load_from_ns,330.291
ptm_lane,bench_load_to_ns,4568.56
ptm_lane,bench_lone_summary_cycles,785
ptm_lane,bench_snapshot_cycles,512
ptm_lane,cell_area_um2,21796.3
ptm_lane,core_area_um2,32009.3
ptm_lane,die_area_um2,32787.6
ptm_lane,excepted_endpoints,0
ptm_lane,exceptions,1
ptm_lane,hold_slack_ns,0.0111
ptm_lane,period_ns,0.941
ptm_lane,power_mw,18.2573
ptm_lane,setup_slack_ns,0.000697
ptm_lane,synth_cells,156355
ptm_lane,timed_endpoints,75272
ptm_lane,wire_length_um,548260
