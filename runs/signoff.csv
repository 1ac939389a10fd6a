name,figure,value
oakengates,bench_dac_msps,60.004
oakengates,bench_dac_underruns,0
oakengates,bench_parameter_margin_cycles,43
oakengates,cell_area_um2,557664
oakengates,core_area_um2,6.38964e+06
oakengates,die_area_um2,6.50039e+06
oakengates,excepted_endpoints,9860
oakengates,exceptions,24
oakengates,hold_slack_ns,0.061174
oakengates,max_delays_ns,10
oakengates,period_ns,12.121
oakengates,power_mw,122.248
oakengates,setup_slack_ns,0.181632
oakengates,synth_cells,47266
oakengates,timed_endpoints,50121
oakengates,wire_length_um,2.9076e+06
