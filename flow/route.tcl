# Kangaroo-TNR detailed route

source flow/setup.tcl
source flow/config_route.tcl
read_db $flow_dir/5_1_global_route.odb
set block [ord::get_db_block]

# Route on met1 to met5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Repair the antennas that routing left, and route again
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    puts "route: antenna repair, round $round"
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $report_dir/5_2_antennas.txt

# Fill the rows and connect the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count what the router left
set markers 0
if {[file exists $report_dir/5_2_route_drc.rpt]} {
    set drc [open $report_dir/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "route: $markers router violations"

# Write the database
write_db $flow_dir/5_2_route.odb.tmp
file rename -force $flow_dir/5_2_route.odb.tmp $flow_dir/5_2_route.odb
