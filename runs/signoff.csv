name,figure,value
stromac,bench_update_interval_cycles,512
stromac,cell_area_um2,1.62653e+06
stromac,core_area_um2,5.96678e+06
stromac,die_area_um2,6.1012e+06
stromac,excepted_endpoints,3634
stromac,exceptions,18
stromac,hold_slack_ns,0.07018
stromac,max_delays_ns,10
stromac,period_ns,10
stromac,power_mw,343.566
stromac,setup_slack_ns,0.308102
stromac,synth_cells,85756
stromac,timed_endpoints,141646
stromac,wire_length_um,6.39081e+06
stromac_q,bench_mixed_update_interval_cycles,640
stromac_q,bench_raid6_update_interval_cycles,768
stromac_q,bench_update_interval_cycles,512
stromac_q,cell_area_um2,1.7031e+06
stromac_q,core_area_um2,5.96678e+06
stromac_q,die_area_um2,6.1012e+06
stromac_q,excepted_endpoints,3646
stromac_q,exceptions,18
stromac_q,hold_slack_ns,0.091746
stromac_q,max_delays_ns,10
stromac_q,period_ns,10
stromac_q,power_mw,342.557
stromac_q,setup_slack_ns,0.378386
stromac_q,synth_cells,90289
stromac_q,timed_endpoints,147678
stromac_q,wire_length_um,6.81983e+06
