name,figure,value
lw_lane,bench_line_cycles,248
lw_lane,cell_area_um2,124758
lw_lane,core_area_um2,338121
lw_lane,die_area_um2,354263
lw_lane,excepted_endpoints,0
lw_lane,exceptions,3
lw_lane,hold_slack_ns,0.023573
lw_lane,period_ns,8.7
lw_lane,power_mw,2.45609
lw_lane,setup_slack_ns,0.245382
lw_lane,synth_cells,5604
lw_lane,timed_endpoints,6845
lw_lane,wire_length_um,369992
