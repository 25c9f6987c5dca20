name,figure,value
gila_hdr,bench_cycles,7971
gila_hdr,bench_throughput_pct,99.91
gila_hdr,cell_area_um2,878057
gila_hdr,core_area_um2,5.15248e+06
gila_hdr,die_area_um2,5.25885e+06
gila_hdr,excepted_endpoints,6384
gila_hdr,exceptions,20
gila_hdr,hold_slack_ns,0.097316
gila_hdr,max_delays_ns,81.764
gila_hdr,period_ns,11.764
gila_hdr,power_mw,37.7672
gila_hdr,setup_slack_ns,0.381865
gila_hdr,synth_cells,43136
gila_hdr,timed_endpoints,29012
gila_hdr,wire_length_um,3.76456e+06
