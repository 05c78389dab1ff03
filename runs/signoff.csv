name,figure,value
txsch,bench_cycles,9143
txsch,bench_doorbell_beside_pick_cycles,6
txsch,bench_doorbell_fetch_cycles,6
txsch,bench_parked_idle_selections,26
txsch,bench_parked_selections,27
txsch,bench_parks_turned_into_sets,2
txsch,bench_recovery_window_selections,640
txsch,bench_refilling_grants_per_kcycle,10
txsch,bench_selections_per_kcycle,1000
txsch,bench_selections_per_kcycle_1q,1000
txsch,bench_selections_per_kcycle_2q,1000
txsch,bench_selections_per_kcycle_3q,1000
txsch,bench_selections_per_kcycle_long,916
txsch,bench_squash_restart_cycles,11
txsch,bench_unshaped_selections_per_kcycle,895
txsch,cell_area_um2,12342.8
txsch,core_area_um2,28937
txsch,die_area_um2,30814.5
txsch,excepted_endpoints,440
txsch,exceptions,10
txsch,hold_slack_ns,0.006684
txsch,max_delays_ns,11.164
txsch,period_ns,1.164
txsch,power_mw,37.8318
txsch,setup_slack_ns,0.033433
txsch,synth_cells,87901
txsch,timed_endpoints,51972
txsch,wire_length_um,811182
