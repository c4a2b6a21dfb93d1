# Kangaroo-TNR repair on extracted parasitics

source flow/setup.tcl
read_db $flow_dir/5_2_route.odb
set block [ord::get_db_block]

# Read the constraints and the routed parasitics of both corners
set_wire_estimates
set ::clock_tree_built 1
read_constraints func
free_test_pins
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/5_2_route_$corner.spef
}

# Report slack and the electrical misses
proc report_state {when} {
    puts [format "eco: %s, setup WNS %.3f ns TNS %.3f ns (ss), hold WNS %.3f ns (ss) %.3f ns (ff)" $when \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    puts [format "eco: %s, %d slew and %d capacitance misses" $when \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_state "before repair"
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [[$inst getMaster] getName]
    }
}

# Repair on the extracted parasitics, routing kept
remove_fillers
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
report_state "after repair"

# Legalize only the new and resized cells
# Every other cell is locked, so that the global routes of its nets stay
# as they were.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set free [llength [lsearch -all [lmap inst [$block getInsts] {$inst getPlacementStatus}] PLACED]]
puts "eco: [llength $locked] cells locked, $free new or resized ones free to move"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route every signal net again on the guides
# Kept wires over the gaps that the new and resized cells filled gave
# 19,837 router violations, 10,738 of them met1 shorts, which fell by only
# a sixth an iteration. A whole detailed route on the guides converges as
# the first one did.
global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt
set taken 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
    }
}
puts "eco: wires of $taken nets taken up"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    puts "eco: antenna repair, round $round"
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $report_dir/5_3_antennas.txt

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count what the router left
set markers 0
if {[file exists $report_dir/5_3_eco_drc.rpt]} {
    set drc [open $report_dir/5_3_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "eco: $markers router violations"

# Write the database
write_db $flow_dir/5_3_eco.odb.tmp
file rename -force $flow_dir/5_3_eco.odb.tmp $flow_dir/5_3_eco.odb
