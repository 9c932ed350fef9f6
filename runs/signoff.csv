name,figure,value
peebles_hist,bench_deskew_lane_cycles,12
peebles_hist,bench_event_latency_cycles,7
peebles_hist,bench_events_lost,0
peebles_hist,bench_events_per_kcycle,1154.9
peebles_hist,bench_first_word_cycles,108
peebles_hist,cell_area_um2,667548
peebles_hist,core_area_um2,6.12273e+06
peebles_hist,die_area_um2,6.17628e+06
peebles_hist,excepted_endpoints,7118
peebles_hist,exceptions,28
peebles_hist,hold_slack_ns,0.086861
peebles_hist,max_delays_ns,6
peebles_hist,period_ns,9.259
peebles_hist,power_mw,102.95
peebles_hist,setup_slack_ns,1.79379
peebles_hist,synth_cells,43217
peebles_hist,timed_endpoints,53610
peebles_hist,wire_length_um,3.98215e+06
peebles_hist_125,bench_deskew_lane_cycles,12
peebles_hist_125,bench_event_latency_cycles,7
peebles_hist_125,bench_events_lost,0
peebles_hist_125,bench_events_per_kcycle,998.8
peebles_hist_125,bench_first_word_cycles,109
peebles_hist_125,cell_area_um2,667548
peebles_hist_125,core_area_um2,6.12273e+06
peebles_hist_125,die_area_um2,6.17628e+06
peebles_hist_125,excepted_endpoints,7118
peebles_hist_125,exceptions,28
peebles_hist_125,hold_slack_ns,0.086861
peebles_hist_125,max_delays_ns,6
peebles_hist_125,period_ns,8
peebles_hist_125,power_mw,105.593
peebles_hist_125,setup_slack_ns,0.534794
peebles_hist_125,synth_cells,43217
peebles_hist_125,timed_endpoints,53610
peebles_hist_125,wire_length_um,3.98215e+06
