name,figure,value
gila_hdr,bench_cycles,8012
gila_hdr,bench_throughput_pct,99.91
gila_hdr,cell_area_um2,901635
gila_hdr,core_area_um2,5.15248e+06
gila_hdr,die_area_um2,5.25885e+06
gila_hdr,excepted_endpoints,7208
gila_hdr,exceptions,22
gila_hdr,hold_slack_ns,0.105042
gila_hdr,max_delays_ns,80
gila_hdr,multicycles,3
gila_hdr,period_ns,10
gila_hdr,power_mw,45.7145
gila_hdr,setup_slack_ns,0.147505
gila_hdr,synth_cells,43721
gila_hdr,timed_endpoints,29837
gila_hdr,wire_length_um,3.85752e+06
