# Kangaroo-TNR changes to a routed database
#
# The post-route repair stage and the ECO stage change a routed database
# in place in the same way: they record its cells and nets, add, resize or
# rewire a few cells, legalize only those with every other cell locked,
# take up the wires of each net whose pins changed or moved, and route
# those nets again with the rest of the wiring kept.

# Physical cells, left out of the counts
proc physical_cell {inst} {
    return [regexp {__(fill|decap|tapvpwrvgnd)_} [[$inst getMaster] getName]]
}

# Each cell's master, place and orientation, fill and taps left out
proc record_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {![physical_cell $inst]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}

# Each signal net's pins, with their cells' masters and places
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

# Cells that are new or have another master than they had
proc changed_cells {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        if {[physical_cell $inst] || [$inst getPlacementStatus] ni {PLACED UNPLACED}} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalize the given cells, padded, with every other cell locked
# Locked cells keep their places and so their wires. The padding keeps the
# legalized cells off their neighbours' pins, since cells legalized tight
# between locked ones left pins that the router reached only by tearing up
# its neighbours' wires.
proc legalize_cells {block cells padding tag} {
    set free {}
    foreach inst $cells {
        dict set free $inst 1
        if {[$inst getPlacementStatus] eq "UNPLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
    if {[llength $cells] > 0} {
        set_placement_padding -instances [get_cells [lmap inst $cells {$inst getName}]] -left $padding -right $padding
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "$tag: [llength $locked] cells locked, [dict size $free] to legalize"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Names of the nets whose pins changed or moved, and of new nets
proc changed_nets {before after} {
    set names {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend names $name
        }
    }
    return $names
}

# Take up the wires of the named nets
proc destroy_wires {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Nets that reach an SRAM pin
# Taken up for routing again, they stopped the router with DRT-0218 on
# route-11's database (link-15): their new guides did not cover the SRAM
# pins. The rip-ups around a change leave them, and the SRAMs' own nets.
proc macro_net {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Signal nets of the cells within a row of a cell, its own included
# A pin stays out of reach when the kept wires of its neighbours' nets
# cover every access point, so those nets are taken up with it.
proc neighbour_nets {block inst} {
    global kept_nets
    set reach [expr {3 * [$block getDbUnitsPerMicron]}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    set nets {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $kept_nets [$net getName]] && ![macro_net $net]} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

# Route the nets without wires, keeping the rest
# Returns the nets that DRT-1231 named, and those of the cells around every
# pin of such a net: a pin without an access point can sit on a net that
# was not taken up, and the router stops on it, one pin at a time. Those
# nets have to be taken up as well, and the route run again.
# Iterations of each incremental route
# Violations against kept wires stay after the first few iterations, and
# the rip-up below clears them faster than more iterations would.
set incremental_iterations 10

proc route_changed {block tag pass} {
    global report_dir incremental_iterations
    set log $report_dir/${tag}_route_$pass.log
    set failed [catch {tee -file $log [list detailed_route -output_drc $report_dir/${tag}_route_drc.rpt \
        -droute_end_iter $incremental_iterations -verbose 1]} message]
    if {$failed && ![string match *DRT-1231* $message]} {
        error $message
    }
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
            if {$net ne "NULL" && $slash > 0} {
                foreach iterm [$net getITerms] {
                    foreach name [neighbour_nets $block [$iterm getInst]] {
                        dict set nets $name 1
                    }
                }
            }
        }
    }
    close $file
    if {$failed && [dict size $nets] == 0} {
        error "$tag: the router stopped on a pin without access ($message), and its net was not found"
    }
    return [dict keys $nets]
}

# Route until every pin is reached, taking up each net that DRT-1231 names
# Returns the nets that were taken up on the way.
proc route_reaching {block tag pass} {
    set taken {}
    set unreached [route_changed $block $tag $pass]
    for {set attempt 1} {[llength $unreached] > 0} {incr attempt} {
        if {$attempt > 6} {
            error "$tag: pins still out of reach after six attempts: $unreached"
        }
        puts "$tag: [llength $unreached] nets with pins out of reach (DRT-1231), taken up and routed again"
        destroy_wires $block $unreached
        lappend taken {*}$unreached
        set unreached [route_changed $block $tag ${pass}_$attempt]
    }
    return $taken
}

# Nets that the rip-up below must leave as they are, by name
# The ECO stage fills it with the base's nets on met5 and via4, which its
# sign-off holds shape for shape.
set kept_nets {}

# Nets named in the router's violations, supplies and kept nets left out
proc violation_nets {block report} {
    global kept_nets
    set nets {}
    if {![file exists $report]} {
        return {}
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach token [regexp -all -inline {net:\S+} $line] {
            set net [$block findNet [string range $token 4 end]]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $kept_nets [$net getName]] && ![macro_net $net]} {
                dict set nets [$net getName] 1
            }
        }
    }
    close $file
    return [dict keys $nets]
}

# Cells whose outlines lie within reach (um) of a violation that the router left
# A violation among base wires beside a change stays when only its own
# nets are taken up: link-10 and link-12 kept the same met1 shorts in the
# APB readback logic, among five nets of one crowded a222oi_1, through
# every rip-up of those nets alone.
proc violation_cells {block report reach} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach * $dbu)}]
    set boxes {}
    if {![file exists $report]} {
        return {}
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
        }
    }
    close $file
    set cells {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# Route, then take up every net in a violation that is left and route again
# The router keeps the wires that it did not lay itself, so a violation
# between a new wire and a kept one stays through every iteration. Both
# nets are taken up and routed once more.
set clean_rounds 2

proc route_clean {block tag pass} {
    global report_dir clean_rounds
    set taken [route_reaching $block $tag $pass]
    for {set round 1} {$round <= $clean_rounds} {incr round} {
        set markers [router_markers $report_dir/${tag}_route_drc.rpt]
        if {$markers == 0} {
            break
        }
        set involved [violation_nets $block $report_dir/${tag}_route_drc.rpt]
        if {$round > 1} {
            # From the second round, the nets of every cell around a violation go too
            set around [region_nets $block [violation_cells $block $report_dir/${tag}_route_drc.rpt 3.0] 3.0]
            set involved [lsort -unique [concat $involved $around]]
        }
        puts "$tag: $markers router violations left, [llength $involved] nets in them and around them taken up and routed again"
        destroy_wires $block $involved
        lappend taken {*}$involved
        lappend taken {*}[route_reaching $block $tag ${pass}_clean_$round]
    }
    return $taken
}

# Signal nets of every cell within reach (um) of the given cells
# Taken up with the changed nets, they give the router the whole
# neighbourhood of the change to work in, since it does not move the wires
# that it did not lay. Clock nets and kept nets stay.
proc region_nets {block cells reach} {
    global kept_nets
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach * $dbu)}]
    set grid [expr {50 * $dbu}]
    set buckets {}
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
            for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
                dict lappend buckets $gx,$gy [list $x0 $y0 $x1 $y1]
            }
        }
    }
    set nets {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set key [expr {[$box xMin] / $grid}],[expr {[$box yMin] / $grid}]
        if {![dict exists $buckets $key]} {
            continue
        }
        set inside 0
        foreach area [dict get $buckets $key] {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $kept_nets [$net getName]] && ![macro_net $net]} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

# Whether reroute holds the kept nets' wires (below) while it routes
# Off: in link-16 the router stopped with DRT-0218 (guide not connected to
# the design) on 20 of the 371 held nets, SRAM read data among them, so the
# kept nets are only left out of the rip-ups, and the router may still move
# them (sign-off's frozen check then names each one).
set hold_kept_in_route 0

# Hold the kept nets' wires where they are while the router works
# The router rips up and reroutes any net in the way of a violation, the
# ones that it did not lay too: link-10 moved the met5 wiring of two kept
# nets that no change touched. Each kept net becomes a special net for the
# time of the route, with a copy of its wiring as special wires, which the
# router takes as fixed shapes and does not route. Its own wiring stays as
# it is under the copy, and comes back when the copy goes.
proc hold_kept_wires {block} {
    global kept_nets
    set held 0
    dict for {name _} $kept_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::new_dbWirePathItr]
        $paths begin $wire
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        $net setSpecial
        incr held
    }
    puts "route: $held kept nets held as special wiring"
    return $held
}
proc release_kept_wires {block} {
    global kept_nets
    dict for {name _} $kept_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net isSpecial]} {
            odb::dbNet_destroySWires $net
            $net clearSpecial
        }
    }
}

# Route the changed nets again, then repair their antennas
# Returns every net that was routed again.
# Highest layer of the global routes of the nets routed again
set incremental_max_layer $max_routing_layer

proc reroute {block names tag} {
    global report_dir antenna_rounds antenna_diode min_routing_layer max_routing_layer clock_min_layer incremental_max_layer
    destroy_wires $block $names
    puts "$tag: [llength $names] nets to route again"
    set_routing_layers -signal $min_routing_layer-$incremental_max_layer -clock $clock_min_layer-$incremental_max_layer
    global_route -end_incremental -congestion_report_file $report_dir/${tag}_congestion.rpt
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
    global hold_kept_in_route
    if {$hold_kept_in_route} {
        hold_kept_wires $block
    }
    lappend names {*}[route_clean $block $tag changed]
    for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
        puts "$tag: antenna repair, round $round"
        repair_antennas $antenna_diode -iterations 1
        lappend names {*}[route_clean $block $tag antenna_$round]
    }
    if {$hold_kept_in_route} {
        release_kept_wires $block
    }
    return [lsort -unique $names]
}

# Count the markers that the router's last pass left
proc router_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set drc [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
    return $markers
}
