name,figure,value
cdec_slice,bench_cycles,2149
cdec_slice,bench_cycles_per_tile,8
cdec_slice,bench_gather_lanes,8
cdec_slice,bench_workload_end_ns,2852.1
cdec_slice,bench_workload_start_ns,826.5
cdec_slice,cell_area_um2,5610.06
cdec_slice,core_area_um2,14114.1
cdec_slice,die_area_um2,14642.6
cdec_slice,excepted_endpoints,4412
cdec_slice,exceptions,8
cdec_slice,hold_slack_ns,0.006077
cdec_slice,max_delays_ns,10
cdec_slice,period_ns,0.943
cdec_slice,power_mw,30.7979
cdec_slice,setup_slack_ns,0.004799
cdec_slice,synth_cells,24645
cdec_slice,timed_endpoints,70964
cdec_slice,wire_length_um,295627
cdec_top,bench_cycles,2149
cdec_top,bench_cycles_per_tile,8
cdec_top,bench_gather_lanes,8
cdec_top,bench_workload_end_ns,2852.1
cdec_top,bench_workload_start_ns,826.5
cdec_top,cell_area_um2,2913.75
cdec_top,core_area_um2,89205.8
cdec_top,die_area_um2,90579.1
cdec_top,excepted_endpoints,4286
cdec_top,exceptions,25
cdec_top,hold_slack_ns,0.011136
cdec_top,max_delays_ns,36.943
cdec_top,period_ns,0.943
cdec_top,power_mw,183.733
cdec_top,setup_slack_ns,0.101544
cdec_top,synth_cells,8650
cdec_top,tile_cycles_at_8_lanes,8
cdec_top,timed_endpoints,49548
cdec_top,wire_length_um,272628
cdec_top-eco,bench_cycles,2149
cdec_top-eco,bench_cycles_per_tile,8
cdec_top-eco,bench_gather_lanes,8
cdec_top-eco,bench_workload_end_ns,2852.1
cdec_top-eco,bench_workload_start_ns,826.5
cdec_top-eco,cell_area_um2,2581.11
cdec_top-eco,core_area_um2,89205.8
cdec_top-eco,die_area_um2,90579.1
cdec_top-eco,excepted_endpoints,8770
cdec_top-eco,exceptions,25
cdec_top-eco,hold_slack_ns,0.010458
cdec_top-eco,max_delays_ns,36.943
cdec_top-eco,period_ns,0.943
cdec_top-eco,power_mw,182.324
cdec_top-eco,setup_slack_ns,0.164877
cdec_top-eco,synth_cells,8627
cdec_top-eco,tile_cycles_at_8_lanes,8
cdec_top-eco,timed_endpoints,49559
cdec_top-eco,wire_length_um,257005
