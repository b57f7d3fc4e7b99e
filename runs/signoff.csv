name,figure,value
nantong_acq,bench_hypothesis_cycles,3764.3
nantong_acq,bench_lanes,2
nantong_acq,bench_window_end_ns,45500.4
nantong_acq,bench_window_start_ns,8723.15
nantong_acq,cell_area_um2,11325.1
nantong_acq,core_area_um2,45926.3
nantong_acq,die_area_um2,47975
nantong_acq,excepted_endpoints,1188
nantong_acq,exceptions,14
nantong_acq,hold_slack_ns,0.002154
nantong_acq,hypothesis_cycles_at_4_lanes,3264.3
nantong_acq,max_delays_ns,12.9297
nantong_acq,period_ns,0.976562
nantong_acq,power_mw,95.8017
nantong_acq,setup_slack_ns,0.004806
nantong_acq,synth_cells,71808
nantong_acq,timed_endpoints,39198
nantong_acq,wire_length_um,692139
