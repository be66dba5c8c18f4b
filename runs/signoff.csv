name,figure,value
noise_mitigation,bench_sample_latency,4
noise_mitigation,bench_symbol_cycles,4096
noise_mitigation,bench_tone_latency,6
noise_mitigation,cell_area_um2,439988
noise_mitigation,core_area_um2,2.81313e+06
noise_mitigation,die_area_um2,2.8721e+06
noise_mitigation,excepted_endpoints,6098
noise_mitigation,exceptions,17
noise_mitigation,hold_slack_ns,0.057265
noise_mitigation,max_delays_ns,10
noise_mitigation,period_ns,10
noise_mitigation,power_mw,16.9289
noise_mitigation,setup_slack_ns,1.16903
noise_mitigation,synth_cells,24349
noise_mitigation,timed_endpoints,28027
noise_mitigation,wire_length_um,1.43213e+06
noise_mitigation-eco,bench_sample_latency,4
noise_mitigation-eco,bench_symbol_cycles,4096
noise_mitigation-eco,bench_tone_latency,6
noise_mitigation-eco,cell_area_um2,437827
noise_mitigation-eco,core_area_um2,2.81313e+06
noise_mitigation-eco,die_area_um2,2.8721e+06
noise_mitigation-eco,excepted_endpoints,6096
noise_mitigation-eco,exceptions,17
noise_mitigation-eco,hold_slack_ns,0.08166
noise_mitigation-eco,max_delays_ns,10
noise_mitigation-eco,period_ns,10
noise_mitigation-eco,power_mw,18.139
noise_mitigation-eco,setup_slack_ns,1.17585
noise_mitigation-eco,synth_cells,24202
noise_mitigation-eco,timed_endpoints,27939
noise_mitigation-eco,wire_length_um,1.43553e+06
