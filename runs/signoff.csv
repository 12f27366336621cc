name,figure,value
tl1_slice,bench_bank_duty,0.995
tl1_slice,bench_fill_beats_per_l2_cycle,0.982
tl1_slice,bench_hit_gbps,128
tl1_slice,bench_hit_latency_cycles,4
tl1_slice,bench_l2_requests_per_ns,0.309
tl1_slice,cell_area_um2,10057.5
tl1_slice,core_area_um2,45416.8
tl1_slice,die_area_um2,47303.6
tl1_slice,excepted_endpoints,13052
tl1_slice,exceptions,16
tl1_slice,hold_slack_ns,0.00012
tl1_slice,max_delays_ns,2.3
tl1_slice,period_ns,1
tl1_slice,power_mw,117.086
tl1_slice,setup_slack_ns,0.087046
tl1_slice,synth_cells,52391
tl1_slice,timed_endpoints,61652
tl1_slice,wire_length_um,827152
tl1_slice_1100mhz,bench_bank_duty,0.997
tl1_slice_1100mhz,bench_fill_beats_per_l2_cycle,0.983
tl1_slice_1100mhz,bench_hit_gbps,140.81
tl1_slice_1100mhz,bench_hit_latency_cycles,4
tl1_slice_1100mhz,bench_l2_requests_per_ns,0.304
tl1_slice_1100mhz,cell_area_um2,10057.5
tl1_slice_1100mhz,core_area_um2,45416.8
tl1_slice_1100mhz,die_area_um2,47303.6
tl1_slice_1100mhz,excepted_endpoints,13052
tl1_slice_1100mhz,exceptions,16
tl1_slice_1100mhz,hold_slack_ns,0.00012
tl1_slice_1100mhz,max_delays_ns,2.663
tl1_slice_1100mhz,period_ns,0.909
tl1_slice_1100mhz,power_mw,126.98
tl1_slice_1100mhz,setup_slack_ns,0.065929
tl1_slice_1100mhz,synth_cells,52391
tl1_slice_1100mhz,timed_endpoints,61652
tl1_slice_1100mhz,wire_length_um,827152
tl1_slice_wide,bench_bank_duty,0.995
tl1_slice_wide,bench_fill_beats_per_l2_cycle,0.982
tl1_slice_wide,bench_hit_gbps,128
tl1_slice_wide,bench_hit_latency_cycles,4
tl1_slice_wide,bench_l2_requests_per_ns,0.309
tl1_slice_wide,cell_area_um2,10019.7
tl1_slice_wide,core_area_um2,45416.8
tl1_slice_wide,die_area_um2,47303.6
tl1_slice_wide,excepted_endpoints,13052
tl1_slice_wide,exceptions,16
tl1_slice_wide,hold_slack_ns,0.003868
tl1_slice_wide,max_delays_ns,2.3
tl1_slice_wide,period_ns,1
tl1_slice_wide,power_mw,119.779
tl1_slice_wide,setup_slack_ns,0.077789
tl1_slice_wide,synth_cells,52544
tl1_slice_wide,timed_endpoints,61572
tl1_slice_wide,wire_length_um,851990
