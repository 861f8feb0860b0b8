name,figure,value
navsari_dwp,bench_dropped_rows,0
navsari_dwp,bench_resolve_lanes,3
navsari_dwp,bench_sustained_samples_per_cycle,2.545
navsari_dwp,cell_area_um2,591093
navsari_dwp,core_area_um2,5.97827e+06
navsari_dwp,die_area_um2,6.04011e+06
navsari_dwp,excepted_endpoints,17058
navsari_dwp,exceptions,28
navsari_dwp,hold_slack_ns,0.069231
navsari_dwp,max_delays_ns,77.036
navsari_dwp,period_ns,12.345
navsari_dwp,power_mw,104.897
navsari_dwp,setup_slack_ns,0.952338
navsari_dwp,sustained_samples_per_lane,0.848333
navsari_dwp,synth_cells,38744
navsari_dwp,timed_endpoints,55213
navsari_dwp,wire_length_um,3.95365e+06
navsari_dwp-eco,bench_dropped_rows,0
navsari_dwp-eco,bench_resolve_lanes,3
navsari_dwp-eco,bench_sustained_samples_per_cycle,2.545
navsari_dwp-eco,cell_area_um2,576488
navsari_dwp-eco,core_area_um2,5.97827e+06
navsari_dwp-eco,die_area_um2,6.04011e+06
navsari_dwp-eco,eco_changed_share,0.00635864
navsari_dwp-eco,excepted_endpoints,17058
navsari_dwp-eco,exceptions,28
navsari_dwp-eco,hold_slack_ns,0.142995
navsari_dwp-eco,max_delays_ns,77.036
navsari_dwp-eco,period_ns,12.345
navsari_dwp-eco,power_mw,105.617
navsari_dwp-eco,setup_slack_ns,1.30021
navsari_dwp-eco,sustained_samples_per_lane,0.848333
navsari_dwp-eco,synth_cells,38744
navsari_dwp-eco,timed_endpoints,55213
navsari_dwp-eco,wire_length_um,3.96343e+06
