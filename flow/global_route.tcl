# Kangaroo-TNR global route

source flow/setup.tcl
source flow/config_route.tcl
source flow/routing.tcl
read_db $flow_dir/4_cts.odb
set block [ord::get_db_block]

# Read the functional constraints with the tree propagated
read_routed_constraints

# Take the tree's non-default rules off its nets
# Incremental routing after repair stopped on a clock net that had one
# (GRT-0183, heap underflow).
set rules 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules
    }
}
puts "global_route: non-default rules taken off $rules nets"

# Route on met1 to met5, clocks from met3
set_routing_resources
route_globally placement

# Repair slew, capacitance and timing on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $early_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Legalize the repairs and route again
# Incremental routing overflowed in the centre, where the APB register
# clocks meet the filters, while a whole new route took 15 s and did not.
detailed_placement
check_placement -verbose
route_globally repair

# Repair antennas on the last global route, with margin on the ratio
# Detailed routing differs from the global estimate, so each net is held
# 30% under the rule here. Repaired before the last route, 387 nets broke
# the rule again and took three rounds of detailed routing.
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/5_1_antennas.txt
check_placement -verbose

report_routed_state 5_1_global_route

# Write the database
write_db $flow_dir/5_1_global_route.odb.tmp
file rename -force $flow_dir/5_1_global_route.odb.tmp $flow_dir/5_1_global_route.odb
