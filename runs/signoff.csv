name,figure,value
galjoen_rf,bench_conflict_free_issue_pct,100
galjoen_rf,bench_load_stream_cycles,52
galjoen_rf,cell_area_um2,3622.87
galjoen_rf,core_area_um2,135343
galjoen_rf,die_area_um2,135915
galjoen_rf,excepted_endpoints,2896
galjoen_rf,exceptions,20
galjoen_rf,hold_slack_ns,0.002392
galjoen_rf,max_delays_ns,10.85
galjoen_rf,period_ns,0.85
galjoen_rf,power_mw,446.455
galjoen_rf,setup_slack_ns,0.05817
galjoen_rf,synth_cells,13304
galjoen_rf,timed_endpoints,25828
galjoen_rf,wire_length_um,504575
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
