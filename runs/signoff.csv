name,figure,value
sumbawa_cal,bench_rls_lanes,3
sumbawa_cal,bench_update_cycles,2750
sumbawa_cal,bench_update_cycles_stalled,3005
sumbawa_cal,cell_area_um2,815004
sumbawa_cal,core_area_um2,3.22964e+06
sumbawa_cal,die_area_um2,3.35247e+06
sumbawa_cal,excepted_endpoints,1710
sumbawa_cal,exceptions,31
sumbawa_cal,hold_slack_ns,0.066487
sumbawa_cal,max_delays_ns,83.333
sumbawa_cal,period_ns,13.333
sumbawa_cal,power_mw,99.5327
sumbawa_cal,setup_slack_ns,0.323757
sumbawa_cal,synth_cells,50106
sumbawa_cal,timed_endpoints,79087
sumbawa_cal,update_cycles_over_budget,-650
sumbawa_cal,wire_length_um,4.15991e+06
