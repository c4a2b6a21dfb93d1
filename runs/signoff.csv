name,figure,value
kangaroo_tnr,bench_latency_cycles,16
kangaroo_tnr,bench_merged_mpixels_per_s,75.002
kangaroo_tnr,cell_area_um2,509539
kangaroo_tnr,core_area_um2,6.43298e+06
kangaroo_tnr,die_area_um2,6.54986e+06
kangaroo_tnr,excepted_endpoints,5946
kangaroo_tnr,exceptions,10
kangaroo_tnr,hold_slack_ns,0.074336
kangaroo_tnr,max_delays_ns,13.333
kangaroo_tnr,period_ns,13.333
kangaroo_tnr,power_mw,117.371
kangaroo_tnr,setup_slack_ns,0.330882
kangaroo_tnr,synth_cells,31334
kangaroo_tnr,timed_endpoints,29222
kangaroo_tnr,wire_length_um,2.1155e+06
