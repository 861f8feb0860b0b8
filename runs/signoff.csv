name,figure,value
navsari_dwp,bench_dropped_rows,0
navsari_dwp,bench_resolve_lanes,3
navsari_dwp,bench_sustained_samples_per_cycle,2.545
navsari_dwp,cell_area_um2,591894
navsari_dwp,core_area_um2,5.97827e+06
navsari_dwp,die_area_um2,6.04011e+06
navsari_dwp,excepted_endpoints,16778
navsari_dwp,exceptions,28
navsari_dwp,hold_slack_ns,0.107649
navsari_dwp,max_delays_ns,77.036
navsari_dwp,period_ns,12.345
navsari_dwp,power_mw,105.168
navsari_dwp,setup_slack_ns,1.03082
navsari_dwp,sustained_samples_per_lane,0.848333
navsari_dwp,synth_cells,38572
navsari_dwp,timed_endpoints,54379
navsari_dwp,wire_length_um,3.90196e+06
navsari_dwp-eco,bench_dropped_rows,0
navsari_dwp-eco,bench_resolve_lanes,3
navsari_dwp-eco,bench_sustained_samples_per_cycle,2.545
navsari_dwp-eco,cell_area_um2,593410
navsari_dwp-eco,core_area_um2,5.97827e+06
navsari_dwp-eco,die_area_um2,6.04011e+06
navsari_dwp-eco,eco_changed_share,0.00767694
navsari_dwp-eco,excepted_endpoints,16778
navsari_dwp-eco,exceptions,28
navsari_dwp-eco,hold_slack_ns,0.11911
navsari_dwp-eco,max_delays_ns,77.036
navsari_dwp-eco,period_ns,12.345
navsari_dwp-eco,power_mw,105.887
navsari_dwp-eco,setup_slack_ns,0.805496
navsari_dwp-eco,sustained_samples_per_lane,0.848333
navsari_dwp-eco,synth_cells,38572
navsari_dwp-eco,timed_endpoints,54379
navsari_dwp-eco,wire_length_um,3.90485e+06
navsari_dwp-metal,bench_dropped_rows,0
navsari_dwp-metal,bench_resolve_lanes,3
navsari_dwp-metal,bench_sustained_samples_per_cycle,2.545
navsari_dwp-metal,cell_area_um2,592268
navsari_dwp-metal,core_area_um2,5.97827e+06
navsari_dwp-metal,die_area_um2,6.04011e+06
navsari_dwp-metal,excepted_endpoints,17060
navsari_dwp-metal,exceptions,28
navsari_dwp-metal,hold_slack_ns,0.12832
navsari_dwp-metal,max_delays_ns,77.036
navsari_dwp-metal,period_ns,12.345
navsari_dwp-metal,power_mw,105.66
navsari_dwp-metal,setup_slack_ns,0.579087
navsari_dwp-metal,sustained_samples_per_lane,0.848333
navsari_dwp-metal,synth_cells,38997
navsari_dwp-metal,timed_endpoints,55217
navsari_dwp-metal,wire_length_um,3.96285e+06
navsari_dwp-rev3,bench_dropped_rows,0
navsari_dwp-rev3,bench_resolve_lanes,3
navsari_dwp-rev3,bench_sustained_samples_per_cycle,2.545
navsari_dwp-rev3,cell_area_um2,592268
navsari_dwp-rev3,core_area_um2,5.97827e+06
navsari_dwp-rev3,die_area_um2,6.04011e+06
navsari_dwp-rev3,excepted_endpoints,17064
navsari_dwp-rev3,exceptions,28
navsari_dwp-rev3,hold_slack_ns,0.12832
navsari_dwp-rev3,max_delays_ns,77.036
navsari_dwp-rev3,period_ns,12.345
navsari_dwp-rev3,power_mw,105.672
navsari_dwp-rev3,setup_slack_ns,0.578973
navsari_dwp-rev3,sustained_samples_per_lane,0.848333
navsari_dwp-rev3,synth_cells,38681
navsari_dwp-rev3,timed_endpoints,55225
navsari_dwp-rev3,wire_length_um,3.96955e+06
