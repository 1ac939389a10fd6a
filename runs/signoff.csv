name,figure,value
oakengates,bench_dac_msps,60.004
oakengates,bench_dac_underruns,0
oakengates,bench_parameter_margin_cycles,43
oakengates,cell_area_um2,571416
oakengates,core_area_um2,6.38964e+06
oakengates,die_area_um2,6.50039e+06
oakengates,excepted_endpoints,9656
oakengates,exceptions,24
oakengates,hold_slack_ns,-0.648005
oakengates,max_delays_ns,10
oakengates,period_ns,12.121
oakengates,power_mw,128.018
oakengates,setup_slack_ns,-1.50849
oakengates,synth_cells,47142
oakengates,timed_endpoints,49759
oakengates,wire_length_um,3.07662e+06
