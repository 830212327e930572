name,figure,value
ludwigite,bench_line_cycles,277
ludwigite,cell_area_um2,868219
ludwigite,core_area_um2,5.28191e+06
ludwigite,die_area_um2,9e+06
ludwigite,excepted_endpoints,454
ludwigite,exceptions,16
ludwigite,hold_slack_ns,0.058781
ludwigite,max_delays_ns,28.7
ludwigite,period_ns,8.7
ludwigite,power_mw,78.855
ludwigite,setup_slack_ns,0.166107
ludwigite,synth_cells,38807
ludwigite,timed_endpoints,46225
ludwigite,wire_length_um,4.99898e+06
lw_lane,cell_area_um2,150827
lw_lane,core_area_um2,407238
lw_lane,die_area_um2,424895
lw_lane,excepted_endpoints,0
lw_lane,exceptions,3
lw_lane,hold_slack_ns,0.078433
lw_lane,period_ns,8.7
lw_lane,power_mw,10.6512
lw_lane,setup_slack_ns,0.269306
lw_lane,synth_cells,6853
lw_lane,timed_endpoints,8541
lw_lane,wire_length_um,484924
