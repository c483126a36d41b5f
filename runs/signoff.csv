name,figure,value
bsync-base,bench_burst_interval_cycles,16384
bsync-base,bench_cycles_per_symbol,8
bsync-base,bench_overlap_end_ns,742655
bsync-base,bench_overlap_start_ns,709457
bsync-base,cell_area_um2,1.00861e+06
bsync-base,core_area_um2,3.10922e+06
bsync-base,die_area_um2,3.18699e+06
bsync-base,excepted_endpoints,2046
bsync-base,exceptions,39
bsync-base,hold_slack_ns,0.111009
bsync-base,max_delays_ns,8.51
bsync-base,period_ns,8.51
bsync-base,power_mw,70.5251
bsync-base,setup_slack_ns,1.20552
bsync-base,synth_cells,52631
bsync-base,timed_endpoints,66279
bsync-base,wire_length_um,2.90459e+06
