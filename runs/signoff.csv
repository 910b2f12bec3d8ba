name,figure,value
fex_lane,bench_cycles,1776
fex_lane,bench_sustained_gops,6.803
fex_lane,cell_area_um2,4227.73
fex_lane,core_area_um2,6774.45
fex_lane,die_area_um2,7135.1
fex_lane,excepted_endpoints,0
fex_lane,exceptions,3
fex_lane,hold_slack_ns,0.005438
fex_lane,period_ns,1.176
fex_lane,power_mw,10.7823
fex_lane,setup_slack_ns,0.048613
fex_lane,synth_cells,21973
fex_lane,timed_endpoints,21897
fex_lane,wire_length_um,309195
