name,figure,value
bsync-base,bench_burst_interval_cycles,16384
bsync-base,bench_cycles_per_symbol,8
bsync-base,bench_overlap_end_ns,680811
bsync-base,bench_overlap_start_ns,651944
bsync-base,cell_area_um2,1.01829e+06
bsync-base,core_area_um2,3.10922e+06
bsync-base,die_area_um2,3.18699e+06
bsync-base,excepted_endpoints,2032
bsync-base,exceptions,39
bsync-base,hold_slack_ns,0.141063
bsync-base,max_delays_ns,7.4
bsync-base,period_ns,7.4
bsync-base,power_mw,81.447
bsync-base,setup_slack_ns,0.22475
bsync-base,synth_cells,52580
bsync-base,timed_endpoints,66271
bsync-base,wire_length_um,2.93386e+06
bsync-compact,bench_burst_interval_cycles,16384
bsync-compact,bench_cycles_per_symbol,8
bsync-compact,bench_overlap_end_ns,680811
bsync-compact,bench_overlap_start_ns,651944
bsync-compact,cell_area_um2,1.0141e+06
bsync-compact,core_area_um2,2.4749e+06
bsync-compact,die_area_um2,2.54435e+06
bsync-compact,excepted_endpoints,2032
bsync-compact,exceptions,39
bsync-compact,hold_slack_ns,0.132288
bsync-compact,max_delays_ns,7.4
bsync-compact,period_ns,7.4
bsync-compact,power_mw,80.4865
bsync-compact,setup_slack_ns,0.224842
bsync-compact,synth_cells,52580
bsync-compact,timed_endpoints,66271
bsync-compact,wire_length_um,2.94784e+06
