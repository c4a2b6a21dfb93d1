# Kangaroo-TNR ECO revision, procedures that the layout stage and its sizing pass share

# Read the base nets that hold met5 and via4 wiring, which the router's
# rip-ups leave alone
proc read_kept_nets {file} {
    global kept_nets
    set kept_file [open $file]
    foreach name [split [string trim [read $kept_file]] \n] {
        dict set kept_nets $name 1
    }
    close $kept_file
}

# Sizes of each cell family of the library, smallest first
proc cell_sizes {} {
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} [$master getName] -> family size]} {
                dict lappend sizes $family [list $size $master]
            }
        }
    }
    return [dict map {family list} $sizes {lsort -integer -index 0 $list}]
}

# Worst slew at ss on the input pins of a net
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Worst slew at ss on the loads of a cell's outputs
proc load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set worst [expr {max($worst, [net_slew [$iterm getNet]])}]
        }
    }
    return $worst
}

# Count the cells added, removed, resized and moved against the base
# A resized cell that also moved counts twice, as the sign-off figures do.
# Antenna diodes are counted apart, as sign-off's frozen check does: its
# cells_added left out link-10's 67 new diodes and counted 188 cells.
proc count_changes {when} {
    global block before_cells eco_cell_limit antenna_diode
    set added 0
    set resized 0
    set moved 0
    set diodes 0
    set present {}
    foreach inst [$block getInsts] {
        if {[physical_cell $inst]} {
            continue
        }
        if {[[$inst getMaster] getName] eq $antenna_diode} {
            if {![dict exists $before_cells [$inst getName]]} {
                incr diodes
            }
            dict set present [$inst getName] 1
            continue
        }
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $before_cells $name]} {
            incr added
            continue
        }
        lassign [dict get $before_cells $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        }
        if {$location ne [$inst getLocation]} {
            incr moved
        }
    }
    set removed 0
    dict for {name record} $before_cells {
        if {![dict exists $present $name]} {
            incr removed
        }
    }
    set changes [expr {$added + $moved + $resized}]
    puts "eco: $when, cells added $added, removed $removed, resized $resized, moved $moved; antenna diodes added $diodes"
    puts "eco: $when, $changes cells added, moved or resized, against a limit of $eco_cell_limit"
    return $changes
}

# Whether a via reaches a routing layer, or has its cut on a cut layer
proc via_on_layer {via layer_name cut_below} {
    if {$cut_below ne ""} {
        return [expr {[[$via getBottomLayer] getName] eq $cut_below}]
    }
    return [expr {[[$via getTopLayer] getName] eq $layer_name || [[$via getBottomLayer] getName] eq $layer_name}]
}

# Shapes of a net on a layer, supply and signal wiring and the vias that
# reach it, each as {kind name x0 y0 x1 y1}: kind is special or routed, and
# name is the layer's or the via's
proc net_layer_shapes {net layer_name} {
    set layer [[[[$net getBlock] getDataBase] getTech] findLayer $layer_name]
    set cut_below ""
    if {[$layer getType] eq "CUT"} {
        set cut_below [[$layer getLowerLayer] getName]
    }
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {![via_on_layer $via $layer_name $cut_below]} {
                    continue
                }
                set name [$via getName]
            } elseif {[[$sbox getTechLayer] getName] ne $layer_name} {
                continue
            } else {
                set name $layer_name
            }
            lappend shapes [list special $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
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
            if {![via_on_layer $via $layer_name $cut_below]} {
                continue
            }
            set name [$via getName]
        } elseif {[[$shape getTechLayer] getName] ne $layer_name} {
            continue
        } else {
            set name $layer_name
        }
        lappend shapes [list routed $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    }
    # The router's patch shapes are rectangles in the wire's encoding, each
    # placed from the last point, which the path walk passes over: signoff-e9
    # found one on met5 of net28311 that the walk had not listed. Only metal
    # takes a patch, so a cut layer has none.
    if {$cut_below ne ""} {
        return $shapes
    }
    # The decoder gives each rectangle's point and layer; its offsets are
    # read from the encoding itself (a rectangle opcode and three operands),
    # since the decoder's getRect takes references that Tcl cannot pass.
    set offsets {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == $::wire_rect_opcode} {
            lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
            incr index 3
        }
    }
    set decoder $::wire_decoder
    $decoder begin $wire
    set x 0
    set y 0
    set rects 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            if {$rects >= [llength $offsets]} {
                error "net_layer_shapes: [$net getName] has more rectangles in its decoded wire than in its encoding"
            }
            lassign [lindex $offsets $rects] dx0 dy0 dx1 dy1
            incr rects
            if {[[$decoder getLayer] getName] eq $layer_name} {
                lappend shapes [list patch $layer_name [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
        }
    }
    if {$rects != [llength $offsets]} {
        error "net_layer_shapes: [$net getName] has [llength $offsets] rectangles in its encoding and $rects decoded"
    }
    return $shapes
}
# The opcode of a rectangle in a wire's encoding (WOP_RECT), and one
# decoder for every wire
set wire_rect_opcode 14
set wire_decoder [odb::new_dbWireDecoder]

# Boxes of every shape on a layer: supply and signal wiring, the vias that
# reach it and the pins on it
proc layer_boxes {block layer_name} {
    set boxes {}
    foreach net [$block getNets] {
        foreach shape [net_layer_shapes $net $layer_name] {
            lappend boxes [lrange $shape 2 5]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# Hold met5 as the base left it while the changed nets are routed
# Sign-off holds met5 and via4 shape for shape. In link-17 the detailed
# router laid new M4M5 vias on an ECO net and on base nets around it, and
# took one off a kept net, although the changed nets' global routes end at
# met4 and the kept nets are left out of every rip-up. Obstructions over
# all the free space of met5, kept eco_met5_gap from every shape on it, go
# in once the changed nets are routed globally (the global router would
# take them for lost capacity), and come out before anything is written
# (release_layer_free_space).
# Cover the free space of a layer with obstructions, so that the router
# lays nothing new on it and keeps clear of what is there
# Every shape on the layer keeps a gap of bloat_um around it, at least the
# layer's spacing, so that no wire there meets an obstruction. Returns the
# number of obstructions made.
set held_obstructions {}
proc hold_layer_free_space {block layer_name bloat_um} {
    global held_obstructions
    set layer [[[$block getDataBase] getTech] findLayer $layer_name]
    set bloat [expr {round($bloat_um * [$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set dx0 [$die xMin]
    set dy0 [$die yMin]
    set dx1 [$die xMax]
    set dy1 [$die yMax]
    set boxes {}
    set ys [list $dy0 $dy1]
    foreach box [layer_boxes $block $layer_name] {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($dx0, $x0 - $bloat)}]
        set y0 [expr {max($dy0, $y0 - $bloat)}]
        set x1 [expr {min($dx1, $x1 + $bloat)}]
        set y1 [expr {min($dy1, $y1 + $bloat)}]
        lappend boxes [list $x0 $y0 $x1 $y1]
        lappend ys $y0 $y1
    }
    set boxes [lsort -integer -index 1 $boxes]
    set ys [lsort -integer -unique $ys]
    # Sweep the bands between the boxes' edges, bottom to top; free spans
    # that go on from band to band make one obstruction
    set next 0
    set active {}
    set open {}
    set made 0
    for {set band 0} {$band < [llength $ys] - 1} {incr band} {
        set ya [lindex $ys $band]
        set yb [lindex $ys [expr {$band + 1}]]
        while {$next < [llength $boxes] && [lindex $boxes $next 1] < $yb} {
            lappend active [lindex $boxes $next]
            incr next
        }
        set active [lmap box $active {expr {[lindex $box 3] > $ya ? $box : [continue]}}]
        set spans {}
        set x $dx0
        foreach box [lsort -integer -index 0 $active] {
            lassign $box x0 y0 x1 y1
            if {$x0 > $x} {
                lappend spans "$x $x0"
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $dx1} {
            lappend spans "$x $dx1"
        }
        set now {}
        foreach span $spans {
            dict set now $span 1
            if {![dict exists $open $span]} {
                dict set open $span $ya
            }
        }
        dict for {span start} $open {
            if {![dict exists $now $span]} {
                lassign $span x0 x1
                lappend held_obstructions [odb::dbObstruction_create $block $layer $x0 $start $x1 $ya]
                incr made
                dict unset open $span
            }
        }
    }
    dict for {span start} $open {
        lassign $span x0 x1
        lappend held_obstructions [odb::dbObstruction_create $block $layer $x0 $start $x1 $dy1]
        incr made
    }
    return $made
}
proc release_layer_free_space {block} {
    global held_obstructions
    foreach obstruction $held_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set held_obstructions {}
}

# From here on, the end of each incremental global route holds met5 and via4
# The router still moved the M4M5 vias of kept nets beside the change while
# it cleared violations, on two signal nets in link-24 and a clock leaf too
# in link-29, since met5 held beside a kept net's met5 wire leaves it free
# to drop a via anywhere along it. Holding the kept nets as special wiring
# stopped the router with DRT-0218 (link-16, link-31, link-32). Obstructions
# on via4 leave a hole only at each via there, one cut spacing wide, so a
# kept net that the router takes up can only come back to its own vias.
proc hold_met5_in_route {} {
    rename global_route eco_global_route
    proc global_route {args} {
        global eco_met5_gap eco_via4_gap
        set result [eco_global_route {*}$args]
        if {[lsearch -exact $args -end_incremental] >= 0} {
            set made [hold_layer_free_space [ord::get_db_block] met5 $eco_met5_gap]
            puts "eco: met5 held by $made obstructions over its free space"
            set made [hold_layer_free_space [ord::get_db_block] via4 $eco_via4_gap]
            puts "eco: via4 held by $made obstructions over its free space"
        }
        return $result
    }
}
