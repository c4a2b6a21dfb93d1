name,figure,value
kangaroo_tnr,bench_latency_cycles,16
kangaroo_tnr,bench_merged_mpixels_per_s,75.002
kangaroo_tnr,cell_area_um2,556759
kangaroo_tnr,core_area_um2,6.43298e+06
kangaroo_tnr,die_area_um2,6.54986e+06
kangaroo_tnr,excepted_endpoints,6200
kangaroo_tnr,exceptions,10
kangaroo_tnr,hold_slack_ns,0.046819
kangaroo_tnr,max_delays_ns,13.333
kangaroo_tnr,period_ns,13.333
kangaroo_tnr,power_mw,120.03
kangaroo_tnr,setup_slack_ns,0.515225
kangaroo_tnr,synth_cells,34727
kangaroo_tnr,timed_endpoints,31717
kangaroo_tnr,wire_length_um,2.31145e+06
kangaroo_tnr_eco,bench_latency_cycles,16
kangaroo_tnr_eco,bench_merged_mpixels_per_s,75.002
kangaroo_tnr_eco,cell_area_um2,559273
kangaroo_tnr_eco,core_area_um2,6.43298e+06
kangaroo_tnr_eco,die_area_um2,6.54986e+06
kangaroo_tnr_eco,eco_cells_changed,217
kangaroo_tnr_eco,excepted_endpoints,6206
kangaroo_tnr_eco,exceptions,10
kangaroo_tnr_eco,hold_slack_ns,0.045604
kangaroo_tnr_eco,max_delays_ns,13.333
kangaroo_tnr_eco,period_ns,13.333
kangaroo_tnr_eco,power_mw,120.109
kangaroo_tnr_eco,setup_slack_ns,0.328187
kangaroo_tnr_eco,synth_cells,35026
kangaroo_tnr_eco,timed_endpoints,31727
kangaroo_tnr_eco,wire_length_um,2.34838e+06
