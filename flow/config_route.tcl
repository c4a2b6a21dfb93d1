# Kangaroo-TNR routing and view settings

# Slew and capacitance are repaired 20% inside their limits at global
# route. At 30% the first repair had not ended after 25 minutes, since
# every buffer it adds is routed again incrementally.
set slew_margin 20
set cap_margin 20

# Routing
set antenna_diode sky130_fd_sc_hd__diode_2
set route_iterations 64
set antenna_rounds 3
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Views
set liberty_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [list slow $rules_dir/rules.openrcx.sky130A.max.calibre fast $rules_dir/rules.openrcx.sky130A.min.calibre]
