name,figure,value
tau_slice,bench_crossing_cycles,25
tau_slice,bench_latency_cycles,44
tau_slice,cell_area_um2,8810.88
tau_slice,core_area_um2,38392.3
tau_slice,die_area_um2,39997.3
tau_slice,excepted_endpoints,473
tau_slice,exceptions,12
tau_slice,hold_slack_ns,0.003262
tau_slice,max_delays_ns,0.998
tau_slice,period_ns,0.998
tau_slice,power_mw,46.3555
tau_slice,setup_slack_ns,0.003235
tau_slice,synth_cells,53422
tau_slice,timed_endpoints,44722
tau_slice,wire_length_um,494144
