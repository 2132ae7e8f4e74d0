name,figure,value
ipred,bench_cycles,7240
ipred,bench_isp_unit_cycles,149
ipred,bench_lanes,4
ipred,bench_vertical_unit_cycles,168
ipred,cell_area_um2,24049.3
ipred,core_area_um2,46542.4
ipred,die_area_um2,47505.5
ipred,excepted_endpoints,112
ipred,exceptions,12
ipred,hold_slack_ns,0.0054
ipred,isp_unit_margin_cycles,27
ipred,max_delays_ns,0.943
ipred,period_ns,0.943
ipred,power_mw,99.1598
ipred,setup_slack_ns,0.022511
ipred,synth_cells,141043
ipred,timed_endpoints,99858
ipred,wire_length_um,1.45711e+06
