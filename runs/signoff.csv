name,figure,value
navsari_dwp,bench_dropped_rows,0
navsari_dwp,bench_resolve_lanes,3
navsari_dwp,bench_sustained_samples_per_cycle,2.545
navsari_dwp,cell_area_um2,589231
navsari_dwp,core_area_um2,5.97827e+06
navsari_dwp,die_area_um2,6.04011e+06
navsari_dwp,excepted_endpoints,17058
navsari_dwp,exceptions,28
navsari_dwp,hold_slack_ns,0.134072
navsari_dwp,max_delays_ns,77.036
navsari_dwp,period_ns,12.345
navsari_dwp,power_mw,150.74
navsari_dwp,setup_slack_ns,0.965379
navsari_dwp,sustained_samples_per_lane,0.848333
navsari_dwp,synth_cells,41411
navsari_dwp,timed_endpoints,55659
navsari_dwp,wire_length_um,4.02633e+06
navsari_dwp-eco,bench_dropped_rows,0
navsari_dwp-eco,bench_resolve_lanes,3
navsari_dwp-eco,bench_sustained_samples_per_cycle,2.545
navsari_dwp-eco,cell_area_um2,589986
navsari_dwp-eco,core_area_um2,5.97827e+06
navsari_dwp-eco,die_area_um2,6.04011e+06
navsari_dwp-eco,eco_changed_share,0.00400785
navsari_dwp-eco,excepted_endpoints,17058
navsari_dwp-eco,exceptions,28
navsari_dwp-eco,hold_slack_ns,0.146332
navsari_dwp-eco,max_delays_ns,77.036
navsari_dwp-eco,period_ns,12.345
navsari_dwp-eco,power_mw,151.612
navsari_dwp-eco,setup_slack_ns,0.643123
navsari_dwp-eco,sustained_samples_per_lane,0.848333
navsari_dwp-eco,synth_cells,41411
navsari_dwp-eco,timed_endpoints,55659
navsari_dwp-eco,wire_length_um,4.02858e+06
