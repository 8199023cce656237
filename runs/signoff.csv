name,figure,value
perm_tile,bench_full_interval,8
perm_tile,bench_full_latency,17
perm_tile,bench_idle_end_ns,3170.2
perm_tile,bench_idle_start_ns,170.2
perm_tile,bench_part_interval,1
perm_tile,bench_part_latency,5
perm_tile,bench_peak_end_ns,2786.6
perm_tile,bench_peak_start_ns,1586.6
perm_tile,bench_shift_end_ns,23477.8
perm_tile,bench_shift_start_ns,20917.8
perm_tile,bench_slice_width,2
perm_tile,cell_area_um2,3140.97
perm_tile,core_area_um2,5610.38
perm_tile,die_area_um2,5939.31
perm_tile,excepted_endpoints,8511
perm_tile,exceptions,21
perm_tile,hold_slack_ns,0.003064
perm_tile,max_delays_ns,11
perm_tile,multicycles,5
perm_tile,period_ns,1
perm_tile,power_mw,10.9963
perm_tile,setup_slack_ns,0.007749
perm_tile,synth_cells,21012
perm_tile,timed_endpoints,26155
perm_tile,wire_length_um,146966
perm_top,bench_full_interval,8
perm_top,bench_full_latency,17
perm_top,bench_idle_end_ns,3170.2
perm_top,bench_idle_start_ns,170.2
perm_top,bench_part_interval,1
perm_top,bench_part_latency,5
perm_top,bench_peak_end_ns,2786.6
perm_top,bench_peak_start_ns,1586.6
perm_top,bench_shift_end_ns,23477.8
perm_top,bench_shift_start_ns,20917.8
perm_top,bench_slice_width,2
perm_top,cell_area_um2,4350.66
perm_top,core_area_um2,68745.3
perm_top,die_area_um2,69548.8
perm_top,excepted_endpoints,7074
perm_top,exceptions,34
perm_top,full_interval_x_width,16
perm_top,full_latency_less_beats,9
perm_top,hold_slack_ns,0.001969
perm_top,max_delays_ns,13.2
perm_top,period_ns,1
perm_top,power_mw,97.327
perm_top,setup_slack_ns,0.005412
perm_top,synth_cells,20418
perm_top,timed_endpoints,37354
perm_top,wire_length_um,373263
