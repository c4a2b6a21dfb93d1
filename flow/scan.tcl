# Kangaroo-TNR scan insertion

# Replace each flop by its mux-D scan twin, keeping its name and nets
# Until the chains are stitched, SCD is tied to scan_en as well, so that
# no input floats and every endpoint is timed.
proc insert_scan_flops {block} {
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^sky130_fd_sc_hd__df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set plain [[$inst getMaster] getName]
        set twin [$db findMaster [string map {__df __sdf} $plain]]
        if {$twin eq "NULL"} {
            error "scan: $plain ([$inst getName]) has no scan twin"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SCE] connect $scan_enable
        [$scan_flop findITerm SCD] connect $scan_enable
    }
    puts "scan: [llength $flops] flops replaced by scan flops"
}

# The clock port that reaches a pin through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Whether a flop's clock comes straight from the clock port
proc free_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Start and end a chain on runs whose outer flops are clocked straight from
# the port
# The first and the last flop of a chain face scan_in and scan_out, so they
# are port registers, which the tree balances against each other. A flop
# behind a clock gate gets its branch's delay as well, and a repeater that
# repair later adds to the branch moves it away from the rest (signoff-18:
# a chain that ended behind the reorder write gate arrived 0.522 ns after
# the port registers' mean). The nearest such run moves to the chain's end,
# and the nearest one at its start moves to the front.
proc end_on_free_leaves {runs} {
    for {set index [expr {[llength $runs] - 1}]} {$index >= 0} {incr index -1} {
        if {[free_leaf [lindex $runs $index 2 end]]} {
            set runs [concat [lreplace $runs $index $index] [list [lindex $runs $index]]]
            break
        }
    }
    for {set index 0} {$index < [llength $runs]} {incr index} {
        if {[free_leaf [lindex $runs $index 2 0]]} {
            set runs [concat [list [lindex $runs $index]] [lreplace $runs $index $index]]
            break
        }
    }
    if {[llength $runs] > 0 && !([free_leaf [lindex $runs 0 2 0]] && [free_leaf [lindex $runs end 2 end]])} {
        error "scan: a chain has no flop clocked straight from its port to start or end on"
    }
    return $runs
}

# Stitch the scan flops of each clock into chains by location
# A flop whose output feeds only the next flop's D (a synchronizer's first
# stage, for one) is kept right ahead of that flop, so that no chain puts
# a second load on it or ends on it.
proc stitch_scan_chains {block chains} {
    set scan_enable [[$block findBTerm scan_en] getNet]
    set domains {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        if {[$inst findITerm CLK_N] ne "NULL"} {
            error "scan: [$inst getName] is a falling-edge flop, which a rising-edge chain cannot shift through"
        }
        set source [clock_source [$inst findITerm CLK]]
        if {![dict exists $chains $source]} {
            error "scan: [$inst getName] is clocked from '$source', which has no chains"
        }
        dict lappend domains $source $inst
    }

    # Pair each flop with a successor that only it feeds
    set next {}
    set previous {}
    dict for {source flops} $domains {
        foreach inst $flops {
            set output [[$inst findITerm Q] getNet]
            if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
                continue
            }
            set loads {}
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} {
                continue
            }
            set load [lindex $loads 0]
            set follower [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || [$follower findITerm SCD] eq "NULL" || $follower eq $inst} {
                continue
            }
            if {[clock_source [$follower findITerm CLK]] ne $source} {
                continue
            }
            dict set next $inst $follower
            dict set previous $follower $inst
        }
    }

    set chain_index 0
    set stitched 0
    dict for {source count} $chains {
        if {![dict exists $domains $source]} {
            error "scan: no scan flop is clocked from $source"
        }
        set flops [dict get $domains $source]

        # Group the flops into runs headed by a flop with no predecessor
        set runs {}
        foreach inst $flops {
            if {[dict exists $previous $inst]} {
                continue
            }
            set run [list $inst]
            set seen [dict create $inst 1]
            while {[dict exists $next [lindex $run end]]} {
                set follower [dict get $next [lindex $run end]]
                if {[dict exists $seen $follower]} {
                    break
                }
                dict set seen $follower 1
                lappend run $follower
            }
            lassign [[lindex $run 0] getLocation] x y
            lappend runs [list $x $y $run]
        }

        # Cut the domain into vertical slices of equal flop counts
        set runs [lsort -integer -index 0 $runs]
        set total [llength $flops]
        set slices {}
        set slice {}
        set filled 0
        set slice_number 1
        foreach run $runs {
            lappend slice $run
            incr filled [llength [lindex $run 2]]
            if {$filled >= $total * $slice_number / $count && $slice_number < $count} {
                lappend slices $slice
                set slice {}
                incr slice_number
            }
        }
        lappend slices $slice
        while {[llength $slices] < $count} {
            lappend slices {}
        }

        # Run up the west half of each slice and back down its east half
        foreach slice $slices {
            set middle [expr {[llength $slice] / 2}]
            set up [lsort -integer -index 1 [lrange $slice 0 [expr {$middle - 1}]]]
            set down [lsort -integer -decreasing -index 1 [lrange $slice $middle end]]
            set order {}
            foreach run [end_on_free_leaves [concat $up $down]] {
                lappend order {*}[lindex $run 2]
            }

            set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
            set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
            if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
                error "scan: chain $chain_index has no scan_in or scan_out port"
            }
            set shift_net [$scan_in getNet]
            foreach inst $order {
                [$inst findITerm SCD] connect $shift_net
                [$inst findITerm SCE] connect $scan_enable
                set output [$inst findITerm Q]
                set shift_net [$output getNet]
                if {$shift_net eq "NULL"} {
                    set shift_net [odb::dbNet_create $block "scan_chain${chain_index}_[$inst getId]"]
                    $output connect $shift_net
                }
            }

            # Drive scan_out from the chain in place of its tie cell
            # Synthesis puts a buffer between the tie cell and the port, so
            # walk back through buffers and remove each one with the tie;
            # a leftover driver would share the port's net name in the netlist.
            set old_net [$scan_out getNet]
            $scan_out disconnect
            while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
                set driver [[lindex [$old_net getITerms] 0] getInst]
                set master [[$driver getMaster] getName]
                if {$master eq $::tie_cell} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $old_net
                    break
                }
                if {![string match sky130_fd_sc_hd__buf_* $master]} {
                    error "scan: scan_out\[$chain_index\] was driven by $master, not by a tie cell"
                }
                set next_net [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
                set old_net $next_net
            }
            if {[llength $order] == 0} {
                error "scan: chain $chain_index on $source is empty"
            }
            $scan_out connect $shift_net
            puts "scan: chain $chain_index on $source, [llength $order] flops"
            incr stitched [llength $order]
            incr chain_index
        }
    }
    puts "scan: $stitched flops on $chain_index chains"
}
