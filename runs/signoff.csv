name,figure,value
bsync,bench_burst_interval_cycles,16384
bsync,bench_cycles_per_symbol,8
bsync,bench_overlap_end_ns,742655
bsync,bench_overlap_start_ns,709457
bsync,cell_area_um2,1.05419e+06
bsync,core_area_um2,3.10922e+06
bsync,die_area_um2,3.18699e+06
bsync,excepted_endpoints,2048
bsync,exceptions,39
bsync,hold_slack_ns,0.089353
bsync,max_delays_ns,8.51
bsync,period_ns,8.51
bsync,power_mw,79.8748
bsync,setup_slack_ns,0.301601
bsync,synth_cells,59170
bsync,timed_endpoints,66007
bsync,wire_length_um,3.07792e+06
