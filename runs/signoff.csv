name,figure,value
ipred,bench_cycles,7720
ipred,bench_isp_unit_cycles,159
ipred,bench_lanes,4
ipred,bench_vertical_unit_cycles,169
ipred,cell_area_um2,24009.5
ipred,core_area_um2,46542.4
ipred,die_area_um2,47505.5
ipred,excepted_endpoints,116
ipred,exceptions,12
ipred,hold_slack_ns,0.011385
ipred,isp_unit_margin_cycles,17
ipred,max_delays_ns,0.943
ipred,period_ns,0.943
ipred,power_mw,98.693
ipred,setup_slack_ns,0.027417
ipred,synth_cells,141004
ipred,timed_endpoints,99730
ipred,wire_length_um,1.56943e+06
