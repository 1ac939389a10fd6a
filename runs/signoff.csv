name,figure,value
oakengates,bench_dac_msps,60.004
oakengates,bench_dac_underruns,0
oakengates,bench_parameter_margin_cycles,43
oakengates,cell_area_um2,566889
oakengates,core_area_um2,6.38964e+06
oakengates,die_area_um2,6.50039e+06
oakengates,excepted_endpoints,9382
oakengates,exceptions,22
oakengates,hold_slack_ns,0.013575
oakengates,max_delays_ns,10
oakengates,period_ns,12.121
oakengates,power_mw,125.92
oakengates,setup_slack_ns,-0.034122
oakengates,synth_cells,46501
oakengates,timed_endpoints,49581
oakengates,wire_length_um,2.98694e+06
