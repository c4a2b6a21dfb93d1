# Placed design against the floorplan and scan targets

source flow/config.tcl
source scripts/scan_chains.tcl
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$flow_dir/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/2_floorplan.odb"}]
set failures 0

# Targets
set planned_utilization 0.46
set utilization_margin 0.01
set planned_macros {
    {u_reorder[./]u_slot0[./]u_macro} R0 south
    {u_reorder[./]u_slot1[./]u_macro} R0 south
    {u_reorder[./]u_slot2[./]u_macro} R0 south
    {u_reorder[./]u_slot3[./]u_macro} R0 south
    {u_reorder[./]u_slot4[./]u_macro} R0 south
    {u_prefetch_long[./]u_ram[./]u_macro} MX north
    {u_writeback_long[./]u_ram[./]u_macro} R0 north
    {u_prefetch_short[./]u_ram[./]u_macro} MX north
    {u_writeback_short[./]u_ram[./]u_macro} R0 north
}
set planned_chains {pix_clk 8 pclk 1}
set planned_layers {met1 met5}
set pin_rules {
    pix_* west
    mrg_out_* east
    hist_* north
    apb_* south
    pclk south
    presetn south
    scan_* south
}

proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "check_placed: PASS $name: $detail"
    } else {
        puts "check_placed: FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

# Flow settings
verdict settings [expr {$target_utilization == $planned_utilization && $utilization_tolerance <= $utilization_margin}] \
    "floorplan sized for [expr {100 * $target_utilization}]% +/- [expr {100 * $utilization_tolerance}]"
set orientations {}
foreach {fifo orientation} $fifo_row {
    lappend orientations $orientation
}
verdict settings [expr {$orientations eq {MX R0 MX R0} && [llength $ring_slots] == 5}] "FIFO row $orientations, [llength $ring_slots] ring slots"
verdict settings [expr {$scan_chains eq $planned_chains}] "scan chains $scan_chains"
verdict settings [expr {[list $min_routing_layer $max_routing_layer] eq $planned_layers}] "signals routed on $min_routing_layer to $max_routing_layer"

# Utilization at the floorplan
foreach path [list $floorplan_db $placed_db] {
    if {![file exists $path]} {
        puts "check_placed: FAIL inputs: $path is missing"
        exit 1
    }
}
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
verdict utilization [expr {abs($utilization - $planned_utilization) <= $utilization_margin}] \
    [format "%.2f%% at the floorplan, target %.0f%% +/- %.0f" [expr {100 * $utilization}] [expr {100 * $planned_utilization}] [expr {100 * $utilization_margin}]]
odb::dbDatabase_destroy $floorplan

# The placed design
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Macro rows and orientations
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == [llength $planned_macros] / 3}] "[llength $macros] SRAMs"
set row_y {}
set row_x {}
foreach {pattern orientation row} $planned_macros {
    set found {}
    foreach inst $macros {
        if {[regexp "^$pattern\$" [$inst getName]]} {
            set found $inst
        }
    }
    if {$found eq ""} {
        verdict orientation 0 "no SRAM matches $pattern"
        continue
    }
    set box [$found getBBox]
    dict lappend row_y $row [$box yMin]
    dict lappend row_x $row [$box xMin]
    set status [$found getPlacementStatus]
    verdict orientation [expr {[$found getOrient] eq $orientation && $status in {FIRM LOCKED COVER}}] \
        "[$found getName] is [$found getOrient] ($status) at [microns [$box xMin]] [microns [$box yMin]], planned $orientation"
}
foreach row {south north} {
    set ys [lsort -unique [dict get $row_y $row]]
    set xs [dict get $row_x $row]
    verdict macro_rows [expr {[llength $ys] == 1 && $xs eq [lsort -integer $xs]}] "$row row in one line, west to east in plan order"
}
verdict macro_rows [expr {[lindex [dict get $row_y south] 0] < [lindex [dict get $row_y north] 0]}] "ring row south of the FIFO row"

# Keep-outs round the SRAMs
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
            lappend intruders "[$inst getName] in the keep-out of [$macro getName]"
        }
    }
}
verdict keepout [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $macro_halo um of an SRAM [lrange $intruders 0 4]"

# Pins on their sides
proc side_of {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} {
                lappend sides west
            } elseif {[$box xMax] >= [$die xMax]} {
                lappend sides east
            } elseif {[$box yMin] <= [$die yMin]} {
                lappend sides south
            } elseif {[$box yMax] >= [$die yMax]} {
                lappend sides north
            } else {
                lappend sides inside
            }
        }
    }
    return [lsort -unique $sides]
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sides [side_of $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set allowed {east west}
    } else {
        set allowed {}
        foreach {pattern side} $pin_rules {
            if {[string match $pattern $name]} {
                set allowed $side
                break
            }
        }
    }
    incr checked
    set wrong [expr {$allowed eq "" || $sides eq ""}]
    foreach side $sides {
        if {$side ni $allowed} {
            set wrong 1
        }
    }
    if {$wrong} {
        lappend misplaced "$name on [expr {$sides eq "" ? "no side" : $sides}]"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "$checked pins, [llength $misplaced] off their side [lrange $misplaced 0 4]"
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set ends {west 0 east 0 long 0}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getDX] > [$die dx] / 2} {
                dict incr ends long
            } elseif {[$box xMin] <= [$die xMin]} {
                dict incr ends west
            } elseif {[$box xMax] >= [$die xMax]} {
                dict incr ends east
            }
        }
    }
    verdict supply_pins [expr {[dict get $ends west] > 0 && [dict get $ends west] == [dict get $ends east] && [dict get $ends long] == 0}] \
        "[$bterm getName]: [dict get $ends west] pins on the west edge, [dict get $ends east] on the east, [dict get $ends long] along a whole strap"
}
foreach {name side} {pix_clk west pclk south} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$side eq "west"} {
        set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
    } else {
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    }
    verdict clock_pins [expr {$offset <= 5 * $dbu}] "$name [microns $offset] um from the middle of the $side edge"
}

# Scan chains
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops $inst 0
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(df|edf)} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
verdict scan_flops [expr {$plain_flops == 0}] "[dict size $scan_flops] scan flops, $plain_flops plain flops"
set expected_chains 0
dict for {clock count} $planned_chains {
    incr expected_chains $count
}

# Nets that scan_en reaches through buffers
set enable_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $enable_nets $net]} {
        continue
    }
    dict set enable_nets $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm X] getNet]
        }
    }
}

# Fault a flop whose SCE is not on scan_en
proc enable_fault {flop} {
    global enable_nets
    if {![dict exists $enable_nets [[$flop findITerm SCE] getNet]]} {
        return [list enable "[$flop getName] has SCE off scan_en"]
    }
    return {}
}

# Trace each chain
set chained 0
set chain_clocks {}
set successors {}
set on_chain {}
for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set trace [trace_chain $block $chain on_chain enable_fault]
    set fault [dict get $trace fault]
    if {$fault eq "no_port"} {
        verdict chains 0 "chain $chain has no scan_in or scan_out port"
        continue
    }
    set flops [dict get $trace flops]
    set length [llength $flops]
    set problem [expr {$fault eq "none" ? "" : [dict get $trace detail]}]
    if {$fault in {crossing open} || ($fault eq "none" && $length == 0)} {
        set problem "scan_out\[$chain\] is not driven by the chain's last flop"
    }

    # Note each flop's successor and the clocks of the chain
    foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        dict set successors $flop $next
    }
    set clocks {}
    foreach flop $flops {
        lappend clocks [clock_port [$flop findITerm CLK]]
    }
    set clocks [lsort -unique $clocks]
    if {$problem eq "" && [llength $clocks] != 1} {
        set problem "it crosses clocks: $clocks"
    }
    incr chained $length
    dict lappend chain_clocks [lindex $clocks 0] $chain
    verdict chains [expr {$problem eq ""}] "chain $chain, $length flops on [join $clocks {, }] [expr {$problem eq "" ? "" : "($problem)"}]"
}
verdict chains [expr {$chained == [dict size $scan_flops]}] "$chained of [dict size $scan_flops] scan flops on $expected_chains chains"
dict for {clock count} $planned_chains {
    set found [expr {[dict exists $chain_clocks $clock] ? [llength [dict get $chain_clocks $clock]] : 0}]
    verdict chains [expr {$found == $count}] "$found chains on $clock, planned $count"
}

# A flop that feeds only the next flop's D must be followed by that flop
set broken {}
dict for {inst -} $scan_flops {
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
        continue
    }
    set data_loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend data_loads $iterm
        }
    }
    if {[llength $data_loads] != 1} {
        continue
    }
    set load [lindex $data_loads 0]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $scan_flops [$load getInst]]} {
        if {![dict exists $successors $inst] || [dict get $successors $inst] ne [$load getInst]} {
            lappend broken [$inst getName]
        }
    }
}
verdict synchronizers [expr {[llength $broken] == 0}] "[llength $broken] single-load first stages given a second load or ending a chain [lrange $broken 0 4]"

# Routing layers
set tech [[ord::get_db] getTech]
set order {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend order [$layer getName]
    }
}
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[lsearch $order $layer] > [lsearch $order [lindex $planned_layers 1]] || [lsearch $order $layer] < [lsearch $order [lindex $planned_layers 0]]} {
                lappend high "[$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [lsearch $order [[$shape getTechLayer] getName]] > [lsearch $order [lindex $planned_layers 1]]} {
            lappend high "[$net getName] wired on [[$shape getTechLayer] getName]"
            break
        }
    }
}
verdict routing_layers [expr {[llength $high] == 0}] "[llength $high] signal pins or wires outside [join $planned_layers { to }] [lrange $high 0 4]"

if {$failures > 0} {
    puts "check_placed: $failures checks failed"
    exit 1
}
puts "check_placed: all checks passed"
