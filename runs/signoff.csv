name,figure,value
galjoen_rf,bench_conflict_free_issue_pct,100
galjoen_rf,bench_load_stream_cycles,52
galjoen_rf,cell_area_um2,4115.76
galjoen_rf,core_area_um2,139716
galjoen_rf,die_area_um2,140360
galjoen_rf,excepted_endpoints,2908
galjoen_rf,exceptions,20
galjoen_rf,hold_slack_ns,0.00891
galjoen_rf,max_delays_ns,10.85
galjoen_rf,period_ns,0.85
galjoen_rf,power_mw,448.986
galjoen_rf,setup_slack_ns,0.02646
galjoen_rf,synth_cells,13141
galjoen_rf,timed_endpoints,25840
galjoen_rf,wire_length_um,564473
grf_slice,bench_cycles,12031
grf_slice,cell_area_um2,5020.33
grf_slice,core_area_um2,11253.4
grf_slice,die_area_um2,12233.2
grf_slice,excepted_endpoints,0
grf_slice,exceptions,4
grf_slice,hold_slack_ns,0.006212
grf_slice,period_ns,0.85
grf_slice,power_mw,54.1936
grf_slice,setup_slack_ns,0.015211
grf_slice,synth_cells,21932
grf_slice,timed_endpoints,28860
grf_slice,wire_length_um,330627
