name,figure,value
gila_hdr,bench_cycles,8012
gila_hdr,bench_throughput_pct,99.91
gila_hdr,cell_area_um2,897065
gila_hdr,core_area_um2,5.15248e+06
gila_hdr,die_area_um2,5.25885e+06
gila_hdr,excepted_endpoints,7266
gila_hdr,exceptions,22
gila_hdr,hold_slack_ns,0.095279
gila_hdr,max_delays_ns,80
gila_hdr,multicycles,3
gila_hdr,period_ns,10
gila_hdr,power_mw,45.1935
gila_hdr,setup_slack_ns,0.340687
gila_hdr,synth_cells,43487
gila_hdr,timed_endpoints,29962
gila_hdr,wire_length_um,3.75162e+06
