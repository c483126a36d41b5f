name,figure,value
bsync-base,bench_burst_interval_cycles,16384
bsync-base,bench_cycles_per_symbol,8
bsync-base,bench_overlap_end_ns,742655
bsync-base,bench_overlap_start_ns,709457
bsync-base,cell_area_um2,1.05419e+06
bsync-base,core_area_um2,3.10922e+06
bsync-base,die_area_um2,3.18699e+06
bsync-base,excepted_endpoints,2048
bsync-base,exceptions,39
bsync-base,hold_slack_ns,0.089353
bsync-base,max_delays_ns,8.51
bsync-base,period_ns,8.51
bsync-base,power_mw,90.4748
bsync-base,setup_slack_ns,0.301601
bsync-base,synth_cells,59170
bsync-base,timed_endpoints,66007
bsync-base,wire_length_um,3.07792e+06
