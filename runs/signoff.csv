name,figure,value
spv_slice,bench_lane_pair_rate,0.765
spv_slice,bench_readout_latency,8
spv_slice,bench_workload_end_ns,10661.4
spv_slice,bench_workload_start_ns,441.4
spv_slice,cell_area_um2,17717.6
spv_slice,core_area_um2,48324.2
spv_slice,die_area_um2,49521.4
spv_slice,excepted_endpoints,150
spv_slice,exceptions,11
spv_slice,hold_slack_ns,0.007661
spv_slice,max_delays_ns,0.666667
spv_slice,period_ns,0.666667
spv_slice,power_mw,92.0659
spv_slice,setup_slack_ns,0.028115
spv_slice,synth_cells,85779
spv_slice,timed_endpoints,129779
spv_slice,wire_length_um,769093
spv_slice_eco1,bench_lane_pair_rate,0.765
spv_slice_eco1,bench_readout_latency,8
spv_slice_eco1,bench_workload_end_ns,10661.4
spv_slice_eco1,bench_workload_start_ns,441.4
spv_slice_eco1,cell_area_um2,17871.7
spv_slice_eco1,core_area_um2,48324.2
spv_slice_eco1,die_area_um2,49521.4
spv_slice_eco1,excepted_endpoints,150
spv_slice_eco1,exceptions,11
spv_slice_eco1,hold_slack_ns,0.005684
spv_slice_eco1,max_delays_ns,0.666667
spv_slice_eco1,period_ns,0.666667
spv_slice_eco1,power_mw,92.3224
spv_slice_eco1,setup_slack_ns,0.014143
spv_slice_eco1,synth_cells,86477
spv_slice_eco1,timed_endpoints,130224
spv_slice_eco1,wire_length_um,785130
