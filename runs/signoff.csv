name,figure,value
sumbawa_cal,bench_rls_lanes,3
sumbawa_cal,bench_update_cycles,2750
sumbawa_cal,bench_update_cycles_stalled,3005
sumbawa_cal,cell_area_um2,822433
sumbawa_cal,core_area_um2,3.22964e+06
sumbawa_cal,die_area_um2,3.35247e+06
sumbawa_cal,excepted_endpoints,13901
sumbawa_cal,exceptions,42
sumbawa_cal,hold_slack_ns,0.02886
sumbawa_cal,max_delays_ns,81.111
sumbawa_cal,period_ns,11.111
sumbawa_cal,power_mw,112.149
sumbawa_cal,setup_slack_ns,0.310316
sumbawa_cal,synth_cells,53912
sumbawa_cal,timed_endpoints,118371
sumbawa_cal,update_cycles_over_budget,-650
sumbawa_cal,wire_length_um,4.21911e+06
