name,figure,value
ec_pair,bench_sample_latency_cycles,4
ec_pair,bench_samples_per_cycle,1
ec_pair,bench_tap0_latency_cycles,8
ec_pair,bench_wake_to_valid_cycles,4
ec_pair,cell_area_um2,440999
ec_pair,core_area_um2,1.34599e+06
ec_pair,die_area_um2,1.35809e+06
ec_pair,excepted_endpoints,4770
ec_pair,exceptions,8
ec_pair,hold_slack_ns,0.132288
ec_pair,max_delays_ns,28
ec_pair,period_ns,8
ec_pair,power_mw,58.4531
ec_pair,setup_slack_ns,0.482443
ec_pair,synth_cells,29050
ec_pair,timed_endpoints,14740
ec_pair,wire_length_um,1.50045e+06
greengage_ec,bench_sample_latency_cycles,4
greengage_ec,bench_samples_per_cycle,1
greengage_ec,bench_tap0_latency_cycles,8
greengage_ec,bench_wake_to_valid_cycles,4
greengage_ec,cell_area_um2,66690.1
greengage_ec,core_area_um2,5.97427e+06
greengage_ec,die_area_um2,5.99694e+06
greengage_ec,excepted_endpoints,1372
greengage_ec,exceptions,13
greengage_ec,hold_slack_ns,0.099732
greengage_ec,max_delays_ns,68
greengage_ec,period_ns,8
greengage_ec,power_mw,240.328
greengage_ec,setup_slack_ns,0.946108
greengage_ec,synth_cells,2258
greengage_ec,timed_endpoints,3798
greengage_ec,wire_length_um,603373
