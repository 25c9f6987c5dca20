name,figure,value
gila_hdr,bench_cycles,8012
gila_hdr,bench_throughput_pct,99.91
gila_hdr,cell_area_um2,984947
gila_hdr,core_area_um2,5.15248e+06
gila_hdr,die_area_um2,5.25885e+06
gila_hdr,excepted_endpoints,7504
gila_hdr,exceptions,22
gila_hdr,hold_slack_ns,0.095865
gila_hdr,max_delays_ns,80
gila_hdr,multicycles,3
gila_hdr,period_ns,10
gila_hdr,power_mw,44.2229
gila_hdr,setup_slack_ns,0.151603
gila_hdr,synth_cells,48363
gila_hdr,timed_endpoints,33179
gila_hdr,wire_length_um,3.90355e+06
