# Kangaroo-TNR global routing helpers

# Read the functional constraints with the tree propagated
proc read_routed_constraints {} {
    global dont_use tie_cell
    set_wire_estimates
    set ::clock_tree_built 1
    read_constraints func
    set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]
    free_test_pins
    set_placement_padding -masters $tie_cell -left 1 -right 1
}

# Set the layers and the capacity kept back on each
proc set_routing_resources {} {
    global layer_adjustments min_routing_layer max_routing_layer clock_min_layer
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
}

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

# Count the antenna diodes, in all and on clock nets
proc count_diodes {} {
    global antenna_diode
    set diodes 0
    set clock_diodes 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $antenna_diode} {
            continue
        }
        incr diodes
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                incr clock_diodes
            }
        }
    }
    return [list $diodes $clock_diodes]
}

# Report timing and the electrical misses on global-route parasitics
proc report_routed_state {stage} {
    global report_dir
    estimate_parasitics -global_routing
    lassign [count_diodes] diodes clock_diodes
    puts "$stage: $diodes antenna diodes, $clock_diodes on clock nets"
    puts [format "%s: setup WNS %.3f ns TNS %.3f ns (ss), hold WNS %.3f ns (ss) %.3f ns (ff)" $stage \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    puts [format "%s: %d slew and %d capacitance misses on global-route parasitics" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_electrical.txt
}
