name,figure,value
ccf_tile,bench_frame_latency_cycles,61
ccf_tile,bench_input_beats_per_kcycle,1000
ccf_tile,bench_stream_end_ns,38014
ccf_tile,bench_stream_start_ns,32234
ccf_tile,cell_area_um2,8007.32
ccf_tile,core_area_um2,13680.5
ccf_tile,die_area_um2,13934.3
ccf_tile,excepted_endpoints,0
ccf_tile,exceptions,4
ccf_tile,hold_slack_ns,0.009453
ccf_tile,period_ns,0.941
ccf_tile,power_mw,3.37303
ccf_tile,setup_slack_ns,0.022133
ccf_tile,synth_cells,57556
ccf_tile,timed_endpoints,19964
ccf_tile,wire_length_um,360700
ccf_top,bench_frame_latency_cycles,61
ccf_top,bench_input_beats_per_kcycle,1000
ccf_top,bench_stream_end_ns,38014
ccf_top,bench_stream_start_ns,32234
ccf_top,cell_area_um2,8769.43
ccf_top,core_area_um2,257109
ccf_top,die_area_um2,259365
ccf_top,excepted_endpoints,348
ccf_top,exceptions,10
ccf_top,hold_slack_ns,0.015425
ccf_top,max_delays_ns,0.941
ccf_top,period_ns,0.941
ccf_top,power_mw,132.55
ccf_top,setup_slack_ns,0.020444
ccf_top,synth_cells,55008
ccf_top,timed_endpoints,24383
ccf_top,wire_length_um,710693
