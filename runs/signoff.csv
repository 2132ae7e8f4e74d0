name,figure,value
ipred,bench_cycles,7030
ipred,bench_isp_unit_cycles,144
ipred,bench_lanes,4
ipred,bench_vertical_unit_cycles,160
ipred,cell_area_um2,25911
ipred,core_area_um2,47700.9
ipred,die_area_um2,48675.7
ipred,excepted_endpoints,124
ipred,exceptions,12
ipred,hold_slack_ns,0.015388
ipred,isp_unit_margin_cycles,32
ipred,max_delays_ns,0.943
ipred,period_ns,0.943
ipred,power_mw,102.714
ipred,setup_slack_ns,0.011581
ipred,synth_cells,146076
ipred,timed_endpoints,102418
ipred,wire_length_um,1.51465e+06
