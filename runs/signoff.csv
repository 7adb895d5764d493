name,figure,value
outwash_blm,bench_cycles_per_slot,3
outwash_blm,bench_lost_slots,0
outwash_blm,bench_power_from_ns,955199
outwash_blm,bench_power_to_ns,965178
outwash_blm,cell_area_um2,1.03153e+06
outwash_blm,core_area_um2,3.84297e+06
outwash_blm,die_area_um2,7.40928e+06
outwash_blm,excepted_endpoints,1476
outwash_blm,exceptions,26
outwash_blm,hold_slack_ns,0.085336
outwash_blm,max_delays_ns,8.316
outwash_blm,period_ns,8.316
outwash_blm,power_mw,39.8152
outwash_blm,setup_slack_ns,0.483666
outwash_blm,synth_cells,34225
outwash_blm,timed_endpoints,105012
outwash_blm,wire_length_um,3.72449e+06
outwash_blm_eco,bench_cycles_per_slot,3
outwash_blm_eco,bench_lost_slots,0
outwash_blm_eco,bench_power_from_ns,955199
outwash_blm_eco,bench_power_to_ns,965178
outwash_blm_eco,cell_area_um2,1.03153e+06
outwash_blm_eco,core_area_um2,3.84297e+06
outwash_blm_eco,die_area_um2,7.40928e+06
outwash_blm_eco,excepted_endpoints,1476
outwash_blm_eco,exceptions,26
outwash_blm_eco,hold_slack_ns,0.085336
outwash_blm_eco,max_delays_ns,8.316
outwash_blm_eco,period_ns,8.316
outwash_blm_eco,power_mw,39.816
outwash_blm_eco,setup_slack_ns,0.483666
outwash_blm_eco,synth_cells,34231
outwash_blm_eco,timed_endpoints,105018
outwash_blm_eco,wire_length_um,3.72694e+06
