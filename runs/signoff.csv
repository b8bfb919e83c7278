name,figure,value
spv_slice,bench_lane_pair_rate,0.955
spv_slice,bench_readout_latency,8
spv_slice,bench_workload_end_ns,21025.4
spv_slice,bench_workload_start_ns,437.4
spv_slice,cell_area_um2,15941.6
spv_slice,core_area_um2,42866.1
spv_slice,die_area_um2,43994.8
spv_slice,excepted_endpoints,150
spv_slice,exceptions,11
spv_slice,hold_slack_ns,0.002035
spv_slice,max_delays_ns,0.5714
spv_slice,period_ns,0.571429
spv_slice,power_mw,72.487
spv_slice,setup_slack_ns,0.029355
spv_slice,synth_cells,82516
spv_slice,timed_endpoints,121769
spv_slice,wire_length_um,667935
spv_slice_eco2,bench_lane_pair_rate,0.765
spv_slice_eco2,bench_readout_latency,8
spv_slice_eco2,bench_workload_end_ns,10661.4
spv_slice_eco2,bench_workload_start_ns,441.4
spv_slice_eco2,cell_area_um2,17045.3
spv_slice_eco2,core_area_um2,48324.2
spv_slice_eco2,die_area_um2,49521.4
spv_slice_eco2,excepted_endpoints,150
spv_slice_eco2,exceptions,11
spv_slice_eco2,hold_slack_ns,0.008213
spv_slice_eco2,max_delays_ns,0.666667
spv_slice_eco2,period_ns,0.666667
spv_slice_eco2,power_mw,70.4465
spv_slice_eco2,setup_slack_ns,0.01669
spv_slice_eco2,synth_cells,85658
spv_slice_eco2,timed_endpoints,126162
spv_slice_eco2,wire_length_um,846493
spv_slice_eco3,bench_lane_pair_rate,0.762
spv_slice_eco3,bench_readout_latency,8
spv_slice_eco3,bench_workload_end_ns,9217.4
spv_slice_eco3,bench_workload_start_ns,437.4
spv_slice_eco3,cell_area_um2,18446.7
spv_slice_eco3,core_area_um2,42866.1
spv_slice_eco3,die_area_um2,43994.8
spv_slice_eco3,excepted_endpoints,150
spv_slice_eco3,exceptions,11
spv_slice_eco3,hold_slack_ns,0.001111
spv_slice_eco3,max_delays_ns,0.5714
spv_slice_eco3,period_ns,0.571429
spv_slice_eco3,power_mw,84.759
spv_slice_eco3,setup_slack_ns,-0.224947
spv_slice_eco3,synth_cells,95405
spv_slice_eco3,timed_endpoints,138301
spv_slice_eco3,wire_length_um,832587
