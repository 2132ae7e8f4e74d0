name,figure,value
ipred,bench_cycles,7090
ipred,bench_isp_unit_cycles,146
ipred,bench_lanes,4
ipred,bench_vertical_unit_cycles,162
ipred,cell_area_um2,25080.6
ipred,core_area_um2,47551.8
ipred,die_area_um2,48525.2
ipred,excepted_endpoints,108
ipred,exceptions,12
ipred,hold_slack_ns,0.015095
ipred,isp_unit_margin_cycles,30
ipred,max_delays_ns,0.943
ipred,period_ns,0.943
ipred,power_mw,101.755
ipred,setup_slack_ns,0.020494
ipred,synth_cells,144771
ipred,timed_endpoints,102294
ipred,wire_length_um,1.49612e+06
