# Kangaroo-TNR post-route repair
#
# Repairs the routed database on its own extracted parasitics, and routes
# again only the nets that the repair changed. Global-route parasitics
# missed three classes that extraction shows (runs/route-11.rst):
# - leaf nets of the reorder write gate whose registers sit in the south
#   strip, 450 um from their leaf buffers, and upper clock nets whose
#   buffers drive leaf buffers across up to 800 um;
# - signal nets whose drivers were sized before antenna repair put their
#   diodes in, and a few weak gates (a222oi_1) that drive SRAM inputs;
# - two setup endpoints of the short prefetch FIFO's count.

source flow/setup.tcl
source flow/config_route.tcl
source flow/routing.tcl
source flow/incremental.tcl
source flow/config_repair.tcl
read_db $flow_dir/5_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints and the routed parasitics of both corners
read_routed_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/5_2_route_$corner.spef
}

# Clock nets, their buffer drivers and their loads other than diodes
proc clock_loads {net} {
    global antenna_diode
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc register_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"}]
}

# Clock nets whose loads see slower edges than their targets at ss
# A register clock pin has the clock slew target; a clock buffer's input
# has the slew target of every net.
proc slow_clock_nets {} {
    global block clock_pin_slew_target clock_net_slew_target
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst_over 0.0
        foreach iterm [clock_loads $net] {
            set target [expr {[register_clock_pin $iterm] ? $clock_pin_slew_target : $clock_net_slew_target}]
            set over [expr {[get_property [pin_of $iterm] slew_max] - $target}]
            set worst_over [expr {max($worst_over, $over)}]
        }
        if {$worst_over > 0.0} {
            lappend slow $net
        }
    }
    return $slow
}

# Split a clock net between its buffer and a copy of it
# The loads are cut at the widest gap along the longer side of their box,
# and the copy takes the group further from the buffer, from the buffer's
# own input, placed at that group's middle. Each group then has a buffer
# beside it, and the branch keeps the same number of buffers, so its
# delay moves by the length of wire that changes place.
proc split_clock_net {net} {
    global block
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return "no driver"
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![regexp {__(clkbuf|buf)_[0-9]+$} [$master getName]]} {
        return "driven by [$master getName]"
    }
    set input [[$buffer findITerm A] getNet]
    if {[llength [$input getBTerms]] > 0} {
        return "the port's own buffer"
    }
    set loads [clock_loads $net]
    if {[llength $loads] < 2} {
        return "one load"
    }
    set spots {}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend spots [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap spot $spots {lindex $spot 1}]
    set ys [lmap spot $spots {lindex $spot 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set spots [lsort -integer -index $axis $spots]
    set widest 0
    set cut 1
    for {set index 1} {$index < [llength $spots]} {incr index} {
        set gap [expr {[lindex $spots $index $axis] - [lindex $spots [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    set groups [list [lrange $spots 0 [expr {$cut - 1}]] [lrange $spots $cut end]]
    lassign [$buffer getLocation] bx by
    set far ""
    foreach group $groups {
        set sum_x [::tcl::mathop::+ 0 {*}[lmap spot $group {lindex $spot 1}]]
        set sum_y [::tcl::mathop::+ 0 {*}[lmap spot $group {lindex $spot 2}]]
        set cx [expr {round($sum_x / double([llength $group]))}]
        set cy [expr {round($sum_y / double([llength $group]))}]
        set length [expr {abs($cx - $bx) + abs($cy - $by)}]
        if {$far eq "" || $length > [lindex $far 0]} {
            set far [list $length $group $cx $cy]
        }
    }
    lassign $far length group cx cy
    set name [$buffer getName]_split
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    foreach spot $group {
        set iterm [lindex $spot 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation [expr {$cx - [$master getWidth] / 2}] $cy
    $copy setPlacementStatus PLACED
    return [format "%d of %d loads to %s, %.0f um from the buffer" [llength $group] [llength $loads] $name \
        [expr {$length / double([$block getDbUnitsPerMicron])}]]
}

# Report slack, the electrical misses and the slow clock pins
proc report_state {when} {
    global block clock_pin_slew_target
    puts [format "repair: %s, setup WNS %.3f ns TNS %.3f ns (ss), hold WNS %.3f ns (ss) %.3f ns (ff)" $when \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    set slow_pins 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            foreach iterm [clock_loads $net] {
                if {[register_clock_pin $iterm] && [get_property [pin_of $iterm] slew_max] > $clock_pin_slew_target} {
                    incr slow_pins
                }
            }
        }
    }
    puts [format "repair: %s, %d slew and %d capacitance misses, %d register clock pins over %.2f ns (ss)" $when \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $slow_pins $clock_pin_slew_target]
}

report_state "routed"
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_repair_electrical_before.txt
set before_cells [record_cells $block]
set before_nets [net_pins $block]

# Open the global routes for changes
set_routing_resources
remove_fillers
global_route -start_incremental

# Split the slow clock nets
set split 0
foreach net [slow_clock_nets] {
    set result [split_clock_net $net]
    puts "repair: clock net [$net getName]: $result"
    if {[string match "*loads to*" $result]} {
        incr split
    }
}
puts "repair: $split clock nets split"

# Repair slew, capacitance and timing on the routed parasitics
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
report_state "repaired"

# Legalize the new and resized cells only
set changed [changed_cells $block $before_cells]
legalize_cells $block $changed $repair_padding repair

# Route the changed nets again
set rerouted [reroute $block [changed_nets $before_nets [net_pins $block]] 5_3_repair]
check_antennas -report_file $report_dir/5_3_repair_antennas.txt

# Fill the rows again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count what changed and what the router left
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    if {[physical_cell $inst]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $before_cells $name] master location
    incr resized [expr {$master ne [[$inst getMaster] getName]}]
    incr moved [expr {$location ne [$inst getLocation]}]
}
puts "repair: $added cells added, $resized resized, $moved moved; [llength $rerouted] nets routed again"
puts "repair: [router_markers $report_dir/5_3_repair_route_drc.rpt] router violations"

# Write the database
write_db $flow_dir/5_3_repair.odb.tmp
file rename -force $flow_dir/5_3_repair.odb.tmp $flow_dir/5_3_repair.odb
