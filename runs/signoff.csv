name,figure,value
rpu_tile,bench_cycles,12339
rpu_tile,bench_eye_order_extra_cycles,183
rpu_tile,bench_fill_first_edge_after_reset_max,5
rpu_tile,bench_fill_first_edge_after_reset_min,5
rpu_tile,bench_fill_refused_in_reset_cycles,174
rpu_tile,bench_fill_taken_in_reset_beats,58
rpu_tile,bench_pixels_per_kcycle,8000
rpu_tile,bench_row_order_extra_cycles,379
rpu_tile,bench_shift_end_ns,4325
rpu_tile,bench_shift_start_ns,325
rpu_tile,bench_window_end_ns,5682
rpu_tile,bench_window_start_ns,486
rpu_tile,cell_area_um2,5177.04
rpu_tile,core_area_um2,8030.66
rpu_tile,die_area_um2,8090.15
rpu_tile,excepted_endpoints,0
rpu_tile,exceptions,2
rpu_tile,hold_slack_ns,0.004844
rpu_tile,period_ns,0.889
rpu_tile,power_mw,16.0339
rpu_tile,setup_slack_ns,0.012677
rpu_tile,synth_cells,38249
rpu_tile,timed_endpoints,32092
rpu_tile,wire_length_um,156059
rpu_tile-shift,bench_cycles,4989
rpu_tile-shift,bench_eye_order_extra_cycles,183
rpu_tile-shift,bench_fill_first_edge_after_reset_max,5
rpu_tile-shift,bench_fill_first_edge_after_reset_min,5
rpu_tile-shift,bench_fill_refused_in_reset_cycles,174
rpu_tile-shift,bench_fill_taken_in_reset_beats,58
rpu_tile-shift,bench_pixels_per_kcycle,8000
rpu_tile-shift,bench_row_order_extra_cycles,379
rpu_tile-shift,bench_shift_end_ns,4325
rpu_tile-shift,bench_shift_start_ns,325
rpu_tile-shift,bench_window_end_ns,5682
rpu_tile-shift,bench_window_start_ns,486
rpu_tile-shift,cell_area_um2,5177.04
rpu_tile-shift,core_area_um2,8030.66
rpu_tile-shift,die_area_um2,8090.15
rpu_tile-shift,excepted_endpoints,0
rpu_tile-shift,exceptions,2
rpu_tile-shift,hold_slack_ns,0.004844
rpu_tile-shift,period_ns,0.889
rpu_tile-shift,power_mw,3.14632
rpu_tile-shift,setup_slack_ns,0.012677
rpu_tile-shift,synth_cells,38249
rpu_tile-shift,timed_endpoints,32092
rpu_tile-shift,wire_length_um,156059
