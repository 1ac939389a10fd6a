name,figure,value
oakengates,bench_dac_msps,60.004
oakengates,bench_dac_underruns,0
oakengates,bench_parameter_margin_cycles,43
oakengates,cell_area_um2,564813
oakengates,core_area_um2,6.38964e+06
oakengates,die_area_um2,6.50039e+06
oakengates,excepted_endpoints,9928
oakengates,exceptions,24
oakengates,hold_slack_ns,0.043021
oakengates,max_delays_ns,10
oakengates,period_ns,12.121
oakengates,power_mw,123.838
oakengates,setup_slack_ns,-0.044734
oakengates,synth_cells,47110
oakengates,timed_endpoints,50119
oakengates,wire_length_um,2.92616e+06
