name,figure,value
mxu_tile,bench_full_end_ns,3725
mxu_tile,bench_full_start_ns,1165
mxu_tile,bench_idle_end_ns,7854
mxu_tile,bench_idle_start_ns,5854
mxu_tile,bench_partial_end_ns,5847
mxu_tile,bench_partial_result_cycles,256
mxu_tile,bench_partial_start_ns,4567
mxu_tile,bench_result_cycles,256
mxu_tile,cell_area_um2,7479.44
mxu_tile,core_area_um2,12655.7
mxu_tile,die_area_um2,13148.8
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.006478
mxu_tile,period_ns,1
mxu_tile,power_mw,14.0257
mxu_tile,setup_slack_ns,0.007956
mxu_tile,synth_cells,51373
mxu_tile,timed_endpoints,19416
mxu_tile,wire_length_um,307102
