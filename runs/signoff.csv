name,figure,value
galjoen_rf,bench_conflict_free_issue_pct,100
galjoen_rf,bench_load_stream_cycles,52
galjoen_rf,cell_area_um2,4011.82
galjoen_rf,core_area_um2,139716
galjoen_rf,die_area_um2,140360
galjoen_rf,excepted_endpoints,2908
galjoen_rf,exceptions,20
galjoen_rf,hold_slack_ns,0.011242
galjoen_rf,max_delays_ns,10.85
galjoen_rf,period_ns,0.85
galjoen_rf,power_mw,448.585
galjoen_rf,setup_slack_ns,0.012195
galjoen_rf,synth_cells,12743
galjoen_rf,timed_endpoints,25840
galjoen_rf,wire_length_um,560637
grf_slice,bench_cycles,12031
grf_slice,cell_area_um2,5142.63
grf_slice,core_area_um2,11253.4
grf_slice,die_area_um2,12233.2
grf_slice,excepted_endpoints,0
grf_slice,exceptions,4
grf_slice,hold_slack_ns,0.002179
grf_slice,period_ns,0.85
grf_slice,power_mw,54.1901
grf_slice,setup_slack_ns,0.021467
grf_slice,synth_cells,21932
grf_slice,timed_endpoints,28860
grf_slice,wire_length_um,332555
