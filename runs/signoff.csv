name,figure,value
ipred,bench_cycles,7059
ipred,bench_isp_unit_cycles,145
ipred,bench_lanes,4
ipred,bench_vertical_unit_cycles,160
ipred,cell_area_um2,25755.6
ipred,core_area_um2,47700.9
ipred,die_area_um2,48675.7
ipred,excepted_endpoints,108
ipred,exceptions,12
ipred,hold_slack_ns,0.015653
ipred,isp_unit_margin_cycles,31
ipred,max_delays_ns,0.943
ipred,period_ns,0.943
ipred,power_mw,101.848
ipred,setup_slack_ns,0.013715
ipred,synth_cells,145616
ipred,timed_endpoints,102404
ipred,wire_length_um,1.51491e+06
