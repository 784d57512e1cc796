name,figure,value
blackcap_rms,bench_cycles,7374
blackcap_rms,bench_decision_latency,146
blackcap_rms,bench_engines,8
blackcap_rms,bench_event_interval,134.61
blackcap_rms,cell_area_um2,1.28328e+06
blackcap_rms,core_area_um2,3.18665e+06
blackcap_rms,die_area_um2,3.29036e+06
blackcap_rms,engine_cycles_per_event,1076.88
blackcap_rms,excepted_endpoints,5286
blackcap_rms,exceptions,12
blackcap_rms,hold_slack_ns,0.041239
blackcap_rms,max_delays_ns,8.7
blackcap_rms,period_ns,8.7
blackcap_rms,power_mw,52.9952
blackcap_rms,setup_slack_ns,0.060157
blackcap_rms,synth_cells,57164
blackcap_rms,timed_endpoints,46437
blackcap_rms,wire_length_um,6.72937e+06
