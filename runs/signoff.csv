name,figure,value
ec_pair,bench_memtest_cycles,6752
ec_pair,bench_sample_latency_cycles,4
ec_pair,bench_samples_per_cycle,1
ec_pair,bench_tap0_latency_cycles,8
ec_pair,bench_wake_to_valid_cycles,4
ec_pair,cell_area_um2,464626
ec_pair,core_area_um2,1.34599e+06
ec_pair,die_area_um2,1.35809e+06
ec_pair,excepted_endpoints,4
ec_pair,exceptions,8
ec_pair,hold_slack_ns,0.132404
ec_pair,max_delays_ns,8
ec_pair,period_ns,8
ec_pair,power_mw,51.3617
ec_pair,setup_slack_ns,0.354455
ec_pair,synth_cells,28684
ec_pair,timed_endpoints,23760
ec_pair,wire_length_um,1.73757e+06
greengage_ec,bench_memtest_cycles,6752
greengage_ec,bench_sample_latency_cycles,4
greengage_ec,bench_samples_per_cycle,1
greengage_ec,bench_tap0_latency_cycles,8
greengage_ec,bench_wake_to_valid_cycles,4
greengage_ec,cell_area_um2,75742.1
greengage_ec,core_area_um2,5.97427e+06
greengage_ec,die_area_um2,5.99694e+06
greengage_ec,excepted_endpoints,324
greengage_ec,exceptions,14
greengage_ec,hold_slack_ns,0.122493
greengage_ec,max_delays_ns,48
greengage_ec,period_ns,8
greengage_ec,power_mw,212.538
greengage_ec,setup_slack_ns,0.352768
greengage_ec,synth_cells,2521
greengage_ec,timed_endpoints,6534
greengage_ec,wire_length_um,661433
greengage_ec_eco,bench_sample_latency_cycles,4
greengage_ec_eco,bench_samples_per_cycle,1
greengage_ec_eco,bench_tap0_latency_cycles,8
greengage_ec_eco,bench_wake_to_valid_cycles,4
greengage_ec_eco,cell_area_um2,67065.7
greengage_ec_eco,core_area_um2,5.97427e+06
greengage_ec_eco,die_area_um2,5.99694e+06
greengage_ec_eco,excepted_endpoints,284
greengage_ec_eco,exceptions,13
greengage_ec_eco,hold_slack_ns,0.079847
greengage_ec_eco,max_delays_ns,48
greengage_ec_eco,period_ns,8
greengage_ec_eco,power_mw,239.85
greengage_ec_eco,setup_slack_ns,1.02392
greengage_ec_eco,synth_cells,2265
greengage_ec_eco,timed_endpoints,5709
greengage_ec_eco,wire_length_um,605938
