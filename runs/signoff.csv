name,figure,value
galjoen_rf,bench_conflict_free_issue_pct,100
galjoen_rf,bench_load_stream_cycles,52
galjoen_rf,cell_area_um2,3602.32
galjoen_rf,core_area_um2,139716
galjoen_rf,die_area_um2,140360
galjoen_rf,excepted_endpoints,1690
galjoen_rf,exceptions,20
galjoen_rf,hold_slack_ns,0.004675
galjoen_rf,max_delays_ns,10.85
galjoen_rf,period_ns,0.85
galjoen_rf,power_mw,438.95
galjoen_rf,setup_slack_ns,0.004198
galjoen_rf,synth_cells,11073
galjoen_rf,timed_endpoints,26004
galjoen_rf,wire_length_um,559486
galjoen_rf_load_rate,bench_conflict_free_issue_pct,100
galjoen_rf_load_rate,bench_load_stream_cycles,32
galjoen_rf_load_rate,cell_area_um2,3613.67
galjoen_rf_load_rate,core_area_um2,139716
galjoen_rf_load_rate,die_area_um2,140360
galjoen_rf_load_rate,excepted_endpoints,1694
galjoen_rf_load_rate,exceptions,20
galjoen_rf_load_rate,hold_slack_ns,0.005004
galjoen_rf_load_rate,max_delays_ns,10.85
galjoen_rf_load_rate,period_ns,0.85
galjoen_rf_load_rate,power_mw,441.414
galjoen_rf_load_rate,setup_slack_ns,0.001684
galjoen_rf_load_rate,synth_cells,11110
galjoen_rf_load_rate,timed_endpoints,26012
galjoen_rf_load_rate,wire_length_um,563057
grf_slice,bench_cycles,12031
grf_slice,cell_area_um2,5045.26
grf_slice,core_area_um2,11253.4
grf_slice,die_area_um2,12233.2
grf_slice,excepted_endpoints,0
grf_slice,exceptions,4
grf_slice,hold_slack_ns,0.007139
grf_slice,period_ns,0.85
grf_slice,power_mw,53.6174
grf_slice,setup_slack_ns,0.01691
grf_slice,synth_cells,22026
grf_slice,timed_endpoints,28864
grf_slice,wire_length_um,337092
grf_slice_load_rate,bench_cycles,12031
grf_slice_load_rate,cell_area_um2,5167.47
grf_slice_load_rate,core_area_um2,11253.4
grf_slice_load_rate,die_area_um2,12233.2
grf_slice_load_rate,excepted_endpoints,0
grf_slice_load_rate,exceptions,4
grf_slice_load_rate,hold_slack_ns,0.003634
grf_slice_load_rate,period_ns,0.85
grf_slice_load_rate,power_mw,53.9349
grf_slice_load_rate,setup_slack_ns,0.00649
grf_slice_load_rate,synth_cells,21937
grf_slice_load_rate,timed_endpoints,29402
grf_slice_load_rate,wire_length_um,345452
