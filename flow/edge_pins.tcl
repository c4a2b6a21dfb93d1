# Kangaroo-TNR edge pin spacing repair
#
# The clock pins are placed first, 2 um long, and the pin placer then fills
# the edge slots around them by their centres: route-18's pix_in_data[17]
# stood 0.21 um above pix_clk on met3, against a spacing of 0.3 um
# (sign-off's DRC, m3.2). This stage moves each placed pin that stands too
# close to a fixed one to the nearest free track along its edge, and routes
# its net again.

source flow/setup.tcl
source flow/config_route.tcl
source flow/routing.tcl
source flow/incremental.tcl
set tag 5_7_edge_pins
set stage_from 5_6_pin_slew
puts "$tag: repairs $stage_from"
read_db $flow_dir/$stage_from.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the pin boxes by layer
set boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend boxes [[$box getTechLayer] getName] \
                [list $bterm [$bpin getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Gap between two boxes, 0 when they touch or overlap
proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {max($dx, $dy)}]
}

# Find the placed pins too close to a fixed pin on the same layer
set moves {}
dict for {layer_name entries} $boxes {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set spacing [$layer getSpacing]
    set pitch [expr {[$layer getDirection] eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]}]
    foreach fixed $entries {
        if {[lindex $fixed 1] ne "FIRM"} {
            continue
        }
        foreach entry $entries {
            lassign $entry bterm status
            if {$status ne "PLACED" || [box_gap [lrange $fixed 2 5] [lrange $entry 2 5]] >= $spacing} {
                continue
            }
            # Step along the edge, nearest first, until the box clears every other pin
            lassign [lrange $entry 2 5] x0 y0 x1 y1
            set vertical_edge [expr {$x0 == [$die xMin] || $x1 == [$die xMax]}]
            set found {}
            for {set step 1} {$step <= 20 && $found eq ""} {incr step} {
                foreach sign {-1 1} {
                    set shift [expr {$sign * $step * $pitch}]
                    set moved [expr {$vertical_edge ? [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]] : [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]}]
                    set clear 1
                    foreach other $entries {
                        if {[lindex $other 0] ne $bterm && [box_gap $moved [lrange $other 2 5]] < $spacing} {
                            set clear 0
                        }
                    }
                    if {$clear} {
                        set found $moved
                        break
                    }
                }
            }
            if {$found eq ""} {
                error "$tag: no free place near [$bterm getName] on $layer_name"
            }
            lappend moves [list $bterm $layer_name $found]
            puts [format "%s: %s stands %.3f um from %s on %s, moved to %.3f %.3f" $tag [$bterm getName] \
                [expr {[box_gap [lrange $fixed 2 5] [lrange $entry 2 5]] / double($dbu)}] [[lindex $fixed 0] getName] $layer_name \
                [expr {([lindex $found 0] + [lindex $found 2]) / 2.0 / $dbu}] [expr {([lindex $found 1] + [lindex $found 3]) / 2.0 / $dbu}]]
        }
    }
}

# Move the pins and route their nets again
set_routing_resources
remove_fillers
global_route -start_incremental
set nets {}
foreach move $moves {
    lassign $move bterm layer_name box
    lassign $box x0 y0 x1 y1
    place_pin -pin_name [$bterm getName] -layer $layer_name \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
    lappend nets [[$bterm getNet] getName]
}
set rerouted {}
if {[llength $nets] > 0} {
    set rerouted [reroute $block $nets $tag]
}
set antenna_nets [check_antennas -report_file $report_dir/${tag}_antennas.txt]
filler_placement $fill_cells
global_connect
check_placement -verbose
set markers [router_markers $report_dir/${tag}_route_drc.rpt]
puts "$tag: [llength $moves] pins moved, [llength $rerouted] nets routed again, $markers router violations, $antenna_nets nets with antenna violations"

# Write the database
write_db $flow_dir/$tag.odb.tmp
file rename -force $flow_dir/$tag.odb.tmp $flow_dir/$tag.odb
puts "$tag: $tag.odb written"
