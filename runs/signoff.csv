name,figure,value
fex_cluster,bench_cycles,1776
fex_cluster,bench_sustained_gops,6.803
fex_cluster,cell_area_um2,3994.32
fex_cluster,core_area_um2,100232
fex_cluster,die_area_um2,101638
fex_cluster,excepted_endpoints,6648
fex_cluster,exceptions,24
fex_cluster,hold_slack_ns,0.002764
fex_cluster,max_delays_ns,1.176
fex_cluster,period_ns,1.176
fex_cluster,power_mw,116.42
fex_cluster,setup_slack_ns,0.030431
fex_cluster,synth_cells,17716
fex_cluster,timed_endpoints,57803
fex_cluster,wire_length_um,1.00902e+06
fex_cluster_eco,bench_cycles,1776
fex_cluster_eco,bench_sustained_gops,6.803
fex_cluster_eco,cell_area_um2,4278.75
fex_cluster_eco,core_area_um2,100232
fex_cluster_eco,die_area_um2,101638
fex_cluster_eco,excepted_endpoints,6532
fex_cluster_eco,exceptions,24
fex_cluster_eco,hold_slack_ns,0.004447
fex_cluster_eco,max_delays_ns,1.176
fex_cluster_eco,period_ns,1.176
fex_cluster_eco,power_mw,116.36
fex_cluster_eco,setup_slack_ns,0.036496
fex_cluster_eco,synth_cells,17676
fex_cluster_eco,timed_endpoints,57284
fex_cluster_eco,wire_length_um,1.0469e+06
fex_lane,bench_cycles,1776
fex_lane,bench_sustained_gops,6.803
fex_lane,cell_area_um2,4132.8
fex_lane,core_area_um2,6774.45
fex_lane,die_area_um2,7135.1
fex_lane,excepted_endpoints,0
fex_lane,exceptions,3
fex_lane,hold_slack_ns,0.008099
fex_lane,period_ns,1.176
fex_lane,power_mw,11.0353
fex_lane,setup_slack_ns,0.050552
fex_lane,synth_cells,21979
fex_lane,timed_endpoints,21897
fex_lane,wire_length_um,304160
