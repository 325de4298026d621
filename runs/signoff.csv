name,figure,value
ric_top,bench_idle_end_ns,48993.9
ric_top,bench_idle_start_ns,38043.9
ric_top,bench_load_end_ns,34474.2
ric_top,bench_load_start_ns,4807.1
ric_top,bench_row_cycles,256
ric_top,cell_area_um2,1.03984e+06
ric_top,core_area_um2,2.96717e+06
ric_top,die_area_um2,3.12973e+06
ric_top,excepted_endpoints,1238
ric_top,exceptions,11
ric_top,hold_slack_ns,0.050217
ric_top,max_delays_ns,62.7
ric_top,period_ns,7.299
ric_top,power_mw,98.0603
ric_top,setup_slack_ns,0.600651
ric_top,synth_cells,40191
ric_top,timed_endpoints,36624
ric_top,wire_length_um,3.32126e+06
