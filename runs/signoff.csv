name,figure,value
sumbawa_cal,bench_rls_lanes,3
sumbawa_cal,bench_update_cycles,2750
sumbawa_cal,bench_update_cycles_stalled,3005
sumbawa_cal,cell_area_um2,826071
sumbawa_cal,core_area_um2,3.22964e+06
sumbawa_cal,die_area_um2,3.35247e+06
sumbawa_cal,excepted_endpoints,13887
sumbawa_cal,exceptions,43
sumbawa_cal,hold_slack_ns,0.021963
sumbawa_cal,max_delays_ns,81.111
sumbawa_cal,period_ns,11.111
sumbawa_cal,power_mw,112.765
sumbawa_cal,setup_slack_ns,0.353682
sumbawa_cal,synth_cells,53830
sumbawa_cal,timed_endpoints,118280
sumbawa_cal,update_cycles_over_budget,-650
sumbawa_cal,wire_length_um,4.17861e+06
