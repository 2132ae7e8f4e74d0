name,figure,value
ipred,bench_cycles,7240
ipred,bench_isp_unit_cycles,149
ipred,bench_lanes,4
ipred,bench_vertical_unit_cycles,168
ipred,cell_area_um2,23895
ipred,core_area_um2,46542.4
ipred,die_area_um2,47505.5
ipred,excepted_endpoints,104
ipred,exceptions,12
ipred,hold_slack_ns,0.003735
ipred,isp_unit_margin_cycles,27
ipred,max_delays_ns,0.943
ipred,period_ns,0.943
ipred,power_mw,100.122
ipred,setup_slack_ns,0.015484
ipred,synth_cells,141043
ipred,timed_endpoints,99822
ipred,wire_length_um,1.54861e+06
