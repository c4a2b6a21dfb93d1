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

# Each net's pins, with their cells' masters and places
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
report_state "before repair"
set before [net_pins $block]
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
# Every other cell is locked, so that its wires stay where they were and
# only the nets of new and resized cells are routed again.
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

# Take up the wires of every net whose pins changed or moved
proc destroy_wires {block names} {
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set after [net_pins $block]
set changed {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
    }
}
destroy_wires $block $changed
puts "eco: [llength $changed] nets to route again"

# Route the changed nets
# A pin left without an access point (DRT-1231) sits on a net that was
# not taken up; that net's wires are taken up as well and routed again on
# the guides it has.
global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
proc route_changed {pass} {
    global block report_dir route_iterations
    set log $report_dir/5_3_eco_route_$pass.log
    tee -file $log [list detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
    set nets {}
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {![string match *DRT-1231* $line]} {
            continue
        }
        foreach token [split [regsub -all {[(){},:]} $line " "]] {
            set token [string trimright $token .]
            set net [$block findNet $token]
            set slash [string last / $token]
            if {$net eq "NULL" && $slash > 0} {
                set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
                if {$inst ne "NULL" && [set iterm [$inst findITerm [string range $token [expr {$slash + 1}] end]]] ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    close $file
    return [dict keys $nets]
}
set unreached [route_changed changed]
if {[llength $unreached] > 0} {
    puts "eco: [llength $unreached] nets with pins out of reach (DRT-1231), routed again"
    destroy_wires $block $unreached
    route_changed unreached
}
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
