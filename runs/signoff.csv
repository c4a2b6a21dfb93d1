name,figure,value
kangaroo_tnr,bench_latency_cycles,16
kangaroo_tnr,bench_merged_mpixels_per_s,75.002
kangaroo_tnr,cell_area_um2,561461
kangaroo_tnr,core_area_um2,6.43298e+06
kangaroo_tnr,die_area_um2,6.54986e+06
kangaroo_tnr,excepted_endpoints,6248
kangaroo_tnr,exceptions,10
kangaroo_tnr,hold_slack_ns,0.054617
kangaroo_tnr,max_delays_ns,13.333
kangaroo_tnr,period_ns,13.333
kangaroo_tnr,power_mw,121.044
kangaroo_tnr,setup_slack_ns,0.469615
kangaroo_tnr,synth_cells,34727
kangaroo_tnr,timed_endpoints,31741
kangaroo_tnr,wire_length_um,2.32372e+06
kangaroo_tnr_eco,bench_latency_cycles,16
kangaroo_tnr_eco,bench_merged_mpixels_per_s,75.002
kangaroo_tnr_eco,synth_cells,35217
