name,figure,value
mxu_tile,bench_full_end_ns,3727
mxu_tile,bench_full_start_ns,1167
mxu_tile,bench_idle_end_ns,7860
mxu_tile,bench_idle_start_ns,5860
mxu_tile,bench_partial_end_ns,5852
mxu_tile,bench_partial_result_cycles,256
mxu_tile,bench_partial_start_ns,4572
mxu_tile,bench_result_cycles,256
mxu_tile,cell_area_um2,7551.08
mxu_tile,core_area_um2,12655.7
mxu_tile,die_area_um2,13148.8
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.006049
mxu_tile,period_ns,1
mxu_tile,power_mw,13.9627
mxu_tile,setup_slack_ns,0.017618
mxu_tile,synth_cells,51373
mxu_tile,timed_endpoints,19416
mxu_tile,wire_length_um,311458
mxu_top,bench_full_end_ns,3727
mxu_top,bench_full_start_ns,1167
mxu_top,bench_idle_end_ns,7860
mxu_top,bench_idle_start_ns,5860
mxu_top,bench_partial_end_ns,5852
mxu_top,bench_partial_result_cycles,256
mxu_top,bench_partial_start_ns,4572
mxu_top,bench_result_cycles,256
mxu_top,cell_area_um2,7478.07
mxu_top,core_area_um2,142920
mxu_top,die_area_um2,144604
mxu_top,excepted_endpoints,324
mxu_top,exceptions,8
mxu_top,hold_slack_ns,-0.034319
mxu_top,max_delays_ns,1
mxu_top,period_ns,1
mxu_top,power_mw,164.859
mxu_top,setup_slack_ns,0.007311
mxu_top,synth_cells,37900
mxu_top,timed_endpoints,42628
mxu_top,wire_length_um,932252
