name,figure,value
stromac,bench_update_interval_cycles,512
stromac,cell_area_um2,1.64454e+06
stromac,core_area_um2,5.96678e+06
stromac,die_area_um2,6.1012e+06
stromac,excepted_endpoints,3630
stromac,exceptions,18
stromac,hold_slack_ns,0.093566
stromac,max_delays_ns,10
stromac,period_ns,10
stromac,power_mw,341.772
stromac,setup_slack_ns,0.238289
stromac,synth_cells,85704
stromac,timed_endpoints,141634
stromac,wire_length_um,6.28955e+06
stromac_q,bench_mixed_update_interval_cycles,640
stromac_q,bench_raid6_update_interval_cycles,768
stromac_q,bench_update_interval_cycles,512
stromac_q,cell_area_um2,1.69261e+06
stromac_q,core_area_um2,5.96678e+06
stromac_q,die_area_um2,6.1012e+06
stromac_q,excepted_endpoints,3646
stromac_q,exceptions,18
stromac_q,hold_slack_ns,0.069493
stromac_q,max_delays_ns,10
stromac_q,period_ns,10
stromac_q,power_mw,349.276
stromac_q,setup_slack_ns,0.178966
stromac_q,synth_cells,89858
stromac_q,timed_endpoints,147668
stromac_q,wire_length_um,6.89097e+06
