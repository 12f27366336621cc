name,figure,value
tl1_slice,bench_bank_duty,0.994
tl1_slice,bench_fill_beats_per_l2_cycle,0.981
tl1_slice,bench_hit_gbps,128
tl1_slice,bench_hit_latency_cycles,4
tl1_slice,bench_l2_requests_per_ns,0.309
tl1_slice,cell_area_um2,9999.82
tl1_slice,core_area_um2,45416.8
tl1_slice,die_area_um2,47303.6
tl1_slice,excepted_endpoints,12796
tl1_slice,exceptions,16
tl1_slice,hold_slack_ns,0.006905
tl1_slice,max_delays_ns,2.333
tl1_slice,period_ns,1
tl1_slice,power_mw,116.611
tl1_slice,setup_slack_ns,0.05689
tl1_slice,synth_cells,51831
tl1_slice,timed_endpoints,61394
tl1_slice,wire_length_um,867119
