name,figure,value
ipred,bench_cycles,7075
ipred,bench_isp_unit_cycles,145
ipred,bench_lanes,4
ipred,bench_vertical_unit_cycles,161
ipred,cell_area_um2,25904
ipred,core_area_um2,47106
ipred,die_area_um2,48074.8
ipred,excepted_endpoints,108
ipred,exceptions,12
ipred,hold_slack_ns,0.015281
ipred,isp_unit_margin_cycles,31
ipred,max_delays_ns,0.943
ipred,period_ns,0.943
ipred,power_mw,102.795
ipred,setup_slack_ns,0.012405
ipred,synth_cells,142191
ipred,timed_endpoints,102424
ipred,wire_length_um,1.52633e+06
