# Kangaroo-TNR load pin slew repair
#
# repair_design judges a net's slew at its driver, so a small buffer can
# meet the limit at its output and still miss it at a far load on the
# routed wire. repair-14 left two SRAM address pins at 0.50 and 0.52 ns at
# ss, each behind a buf_2 with about 170 um of wire, whose outputs were at
# 0.37 ns. This stage gives the driver of every load pin over 90% of the
# 0.5 ns limit the next drive strength of its own cell, legalizes the
# resized cells with every other cell locked, and routes their nets again.

source flow/setup.tcl
source flow/config_route.tcl
source flow/routing.tcl
source flow/incremental.tcl
set tag 5_6_pin_slew
set stage_from 5_5_repair
puts "$tag: repairs $stage_from"
read_db $flow_dir/$stage_from.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Settings
set pin_slew_limit 0.5
set pin_slew_share 0.9
set resize_padding 2
# Hold margin of the repair on the last pass's extraction
set hold_margin 0.03

set before_cells [record_cells $block]
set before_nets [net_pins $block]

read_routed_constraints
read_spef -corner slow $flow_dir/${stage_from}_slow.spef
read_spef -corner fast $flow_dir/${stage_from}_fast.spef
proc report_stage_state {when} {
    global tag
    puts [format "%s: %s, setup WNS %.3f ns (ss), hold WNS %.3f ns (ss) %.3f ns (ff)" $tag $when \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    puts [format "%s: %s, %d slew and %d capacitance misses" $tag $when \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_stage_state "routed"

# List the load pins over the share of the limit
# The design limit is lowered for the search alone, and restored after it.
set_max_transition [expr {$pin_slew_share * $pin_slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set report [sta::redirect_string_end]
set_max_transition $pin_slew_limit [current_design]
set drivers {}
foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
        continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
        error "$tag: $name has no single driver"
    }
    set cell [get_cells -of_objects $driver]
    puts [format "%s: %s at %.3f ns, driven by %s (%s)" $tag $name $slew [get_full_name $cell] [get_property $cell ref_name]]
    set inst [sta::sta_to_db_inst $cell]
    dict set drivers [$inst getName] [list $inst $cell]
}

# Give each driver the next drive strength of its cell
# The clock tree keeps its cells, since sizing one would move its leaves'
# arrivals after hold was repaired against them.
set resized {}
dict for {name driver_cell} $drivers {
    lassign $driver_cell inst cell
    set master [[$inst getMaster] getName]
    set output_net [[$inst getFirstOutput] getNet]
    if {[$output_net getSigType] eq "CLOCK"} {
        puts "$tag: $name ($master) drives a clock net and keeps its size"
        continue
    }
    if {![regexp {^(.*_)([0-9]+)$} $master -> base strength]} {
        error "$tag: $master has no drive strength in its name"
    }
    set stronger {}
    foreach candidate [get_lib_cells -quiet */${base}*] {
        set candidate_name [get_name $candidate]
        if {![regexp "^${base}(\[0-9\]+)\$" $candidate_name -> candidate_strength] || $candidate_strength <= $strength} {
            continue
        }
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $candidate_name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend stronger [list $candidate_strength $candidate_name]
        }
    }
    if {[llength $stronger] == 0} {
        puts "$tag: WARNING, $name ($master) has no stronger size"
        continue
    }
    set next [lindex [lsort -integer -index 0 $stronger] 0 1]
    replace_cell $cell $next
    lappend resized $inst
    puts "$tag: $name resized from $master to $next"
}

# Mend the hold misses left by the repair passes' clock repeaters
# A pass judges hold with its new clock repeater's net on estimates, and
# the next pass's extraction can read it later: the third pass of the skip
# count change's base left a pclk scan hop at -0.091 ns at ff behind a chain
# of three repeaters. This stage reads the last pass's extraction, so hold
# is repaired here on routed clock nets.
repair_timing -hold -hold_margin $hold_margin
set changed_cells [changed_cells $block $before_cells]

# Legalize the resized and new cells and route their nets again
set_routing_resources
remove_fillers
global_route -start_incremental
legalize_cells $block $changed_cells $resize_padding $tag
report_stage_state "resized, before routing"
set rerouted {}
if {[llength $changed_cells] > 0} {
    set changed_nets [changed_nets $before_nets [net_pins $block]]
    set rerouted [reroute $block [lsort -unique [concat $changed_nets [region_nets $block $changed_cells 0.0]]] $tag]
}
set antenna_nets [check_antennas -report_file $report_dir/${tag}_antennas.txt]

# Fill the rows again and connect the supplies
if {[llength $changed_cells] > 0} {
    set_placement_padding -instances [get_cells [lmap inst $changed_cells {$inst getName}]] -left 0 -right 0
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set markers [router_markers $report_dir/${tag}_route_drc.rpt]
puts "$tag: [llength $resized] cells resized, [expr {[llength $changed_cells] - [llength $resized]}] hold cells added, [llength $rerouted] nets routed again, $markers router violations, $antenna_nets nets with antenna violations"
if {$markers > 0} {
    puts "$tag: WARNING, $markers router violations are left in the database; sign-off's DRC judges them"
}

# Write the database
write_db $flow_dir/$tag.odb.tmp
file rename -force $flow_dir/$tag.odb.tmp $flow_dir/$tag.odb
puts "$tag: $tag.odb written"
