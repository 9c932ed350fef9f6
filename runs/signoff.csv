name,figure,value
peebles_hist,bench_deskew_lane_cycles,12
peebles_hist,bench_event_latency_cycles,7
peebles_hist,bench_events_lost,0
peebles_hist,bench_events_per_kcycle,1154.9
peebles_hist,bench_first_word_cycles,106
peebles_hist,cell_area_um2,618824
peebles_hist,core_area_um2,6.12273e+06
peebles_hist,die_area_um2,6.17628e+06
peebles_hist,excepted_endpoints,6958
peebles_hist,exceptions,28
peebles_hist,hold_slack_ns,0.10576
peebles_hist,max_delays_ns,6
peebles_hist,period_ns,9.259
peebles_hist,power_mw,101.612
peebles_hist,setup_slack_ns,0.039502
peebles_hist,synth_cells,40344
peebles_hist,timed_endpoints,47482
peebles_hist,wire_length_um,3.78894e+06
