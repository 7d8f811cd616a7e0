name,figure,value
grf_slice,bench_cycles,12031
grf_slice,cell_area_um2,5111.43
grf_slice,core_area_um2,11324.3
grf_slice,die_area_um2,12278
grf_slice,excepted_endpoints,0
grf_slice,exceptions,4
grf_slice,hold_slack_ns,0.004924
grf_slice,period_ns,0.85
grf_slice,power_mw,54.0632
grf_slice,setup_slack_ns,0.013545
grf_slice,synth_cells,21932
grf_slice,timed_endpoints,28860
grf_slice,wire_length_um,318067
