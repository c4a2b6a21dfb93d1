# Kangaroo-TNR global route

source flow/setup.tcl
source flow/config_route.tcl
read_db $flow_dir/4_cts.odb
set block [ord::get_db_block]

# Read the functional constraints with the tree propagated
set_wire_estimates
set ::clock_tree_built 1
read_constraints func
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]
free_test_pins
set_placement_padding -masters $tie_cell -left 1 -right 1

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

# Set the layers and the capacity kept back on each
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Route, and stop on overflow before any detailed routing
# The congestion report and the failed database are kept for the
# congestion map.
proc route_globally {pass} {
    global report_dir flow_dir
    set congestion $report_dir/5_1_congestion_$pass.rpt
    if {[catch {tee -file $report_dir/5_1_global_route_$pass.txt [list global_route -congestion_report_file $congestion -verbose]} message]} {
        write_db $flow_dir/5_1_global_route_failed.odb
        error "global_route: $message after $pass (congestion in $congestion)"
    }
    puts "global_route: no overflow after $pass"
}

proc count_diodes {} {
    global antenna_diode
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $antenna_diode} {
            incr count
        }
    }
    return $count
}

route_globally placement

# Repair slew, capacitance and timing on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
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

# Repair slew against the diodes' load, and route and repair antennas again
# Drivers sized before the diodes went in left 380 diode pins over the slew
# limit once extracted. Each round sizes and buffers the nets that gained
# diodes, legalizes, routes the whole block again and repairs the antennas
# that the new route made, until a round adds no diode.
for {set round 1} {$round <= $global_antenna_rounds} {incr round} {
    estimate_parasitics -global_routing
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    detailed_placement
    route_globally "antenna round $round"
    set before [count_diodes]
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
    set added [expr {[count_diodes] - $before}]
    puts "global_route: antenna round $round added $added diodes"
    if {$added == 0} {
        break
    }
}
check_antennas -report_file $report_dir/5_1_antennas.txt
check_placement -verbose

# Count the diodes, and those on clock nets, which no later repair mends
set clock_diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_diode} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            incr clock_diodes
        }
    }
}
puts "global_route: [count_diodes] antenna diodes, $clock_diodes on clock nets"

estimate_parasitics -global_routing
puts [format "global_route: setup WNS %.3f ns TNS %.3f ns (ss), hold WNS %.3f ns (ss) %.3f ns (ff)" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

puts [format "global_route: %d slew and %d capacitance misses on global-route parasitics" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_1_electrical.txt

# Write the database
write_db $flow_dir/5_1_global_route.odb.tmp
file rename -force $flow_dir/5_1_global_route.odb.tmp $flow_dir/5_1_global_route.odb
