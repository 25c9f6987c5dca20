name,figure,value
gila_hdr,bench_cycles,7971
gila_hdr,bench_throughput_pct,99.91
gila_hdr,cell_area_um2,939066
gila_hdr,core_area_um2,5.15248e+06
gila_hdr,die_area_um2,5.25885e+06
gila_hdr,excepted_endpoints,6370
gila_hdr,exceptions,20
gila_hdr,hold_slack_ns,0.113566
gila_hdr,max_delays_ns,81.764
gila_hdr,period_ns,11.764
gila_hdr,power_mw,43.7734
gila_hdr,setup_slack_ns,0.284291
gila_hdr,synth_cells,43136
gila_hdr,timed_endpoints,28991
gila_hdr,wire_length_um,3.84609e+06
