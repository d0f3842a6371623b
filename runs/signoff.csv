name,figure,value
stromac,bench_update_interval_cycles,512
stromac,cell_area_um2,1.58562e+06
stromac,core_area_um2,5.96678e+06
stromac,die_area_um2,6.1012e+06
stromac,excepted_endpoints,3372
stromac,exceptions,18
stromac,hold_slack_ns,0.080229
stromac,max_delays_ns,10
stromac,period_ns,10
stromac,power_mw,346.86
stromac,setup_slack_ns,0.255532
stromac,synth_cells,85291
stromac,timed_endpoints,141526
stromac,wire_length_um,6.26209e+06
stromac_q,bench_mixed_update_interval_cycles,640
stromac_q,bench_raid6_update_interval_cycles,768
stromac_q,bench_update_interval_cycles,512
stromac_q,cell_area_um2,1.66591e+06
stromac_q,core_area_um2,5.96678e+06
stromac_q,die_area_um2,6.1012e+06
stromac_q,excepted_endpoints,3384
stromac_q,exceptions,18
stromac_q,hold_slack_ns,0.055658
stromac_q,max_delays_ns,10
stromac_q,period_ns,10
stromac_q,power_mw,345.551
stromac_q,setup_slack_ns,0.140333
stromac_q,synth_cells,89855
stromac_q,timed_endpoints,147558
stromac_q,wire_length_um,6.71144e+06
