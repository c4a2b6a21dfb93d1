# Kangaroo-TNR ECO revision, sizing pass

source flow/setup.tcl
source flow/config_route.tcl
source flow/routing.tcl
source flow/incremental.tcl
source eco/eco_config.tcl
source eco/eco_common.tcl
set_thread_count $eco_threads
set tag eco_resize

# Clear the outputs of an earlier run
foreach suffix {odb def v lef gds} {
    file delete -force $flow_dir/6_final.$suffix
}

# Read the laid-out change
# Its own extraction, read below, knows the routed wires that the layout
# stage only estimated.
read_db $flow_dir/6_1_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The base's cells, from the base database, for the counts
proc base_cells {path} {
    set base [odb::dbDatabase_create]
    odb::read_db $base $path
    set cells [record_cells [[$base getChip] getBlock]]
    odb::dbDatabase_destroy $base
    return $cells
}
set before_cells [base_cells $::env(ECO_BASE)]
set laid_cells [record_cells $block]
set laid_nets [net_pins $block]
read_kept_nets $flow_dir/eco_kept_nets.txt
set changes_before [count_changes "laid out"]

# Take the fillers out and open the global routes for changes, as the
# layout stage does
read_routed_constraints
set_routing_resources
set incremental_max_layer met4
remove_fillers
global_route -start_incremental

# Read the laid-out database's parasitics
read_spef -corner slow $flow_dir/6_1_eco_slow.spef
read_spef -corner fast $flow_dir/6_1_eco_fast.spef
proc slacks {} {
    return [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}
proc report_state {when} {
    global tag
    lassign [slacks] setup hold
    puts [format "%s: %s, setup WNS %.4f ns (ss), hold WNS %.4f ns (ff), %d slew misses" $tag $when $setup $hold \
        [sta::max_slew_violation_count]]
}
report_state "laid out"
report_check_types -max_slew -violators > $report_dir/${tag}_before.txt

proc banned {master} {
    global dont_use
    foreach pattern $dont_use {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}
proc larger_sizes {inst} {
    global sizes
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
        return {}
    }
    set larger {}
    foreach candidate [dict get $sizes $family] {
        lassign $candidate next master
        if {$next > $size && ![banned $master]} {
            lappend larger $master
        }
    }
    return $larger
}
# The nets that drive a cell's inputs
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}
# Size the new drivers of a cell that grew, where its larger input loads
# them past the slew target, on their own sites
# Repair sized eco_cell_12 to a maj3_4 and left its driver eco_cell_13, an
# a21oi_1, at 0.502 ns (signoff-e8). Returns the drivers sized, as
# {inst master} pairs, or "fail" when a driver stays over the target.
proc size_drivers {inst before} {
    global eco_routed_slew_target before_cells
    set sized {}
    foreach net [input_nets $inst] {
        set slew [net_slew $net]
        if {$slew <= max($eco_routed_slew_target, [dict get $before $net])} {
            continue
        }
        set driver [$net getFirstOutput]
        set ok 0
        if {$driver ne "NULL" && ![dict exists $before_cells [[$driver getInst] getName]]} {
            set driver [$driver getInst]
            set from [$driver getMaster]
            foreach master [larger_sizes $driver] {
                if {![fits_in_place $driver $master]} {
                    break
                }
                $driver swapMaster $master
                if {[net_slew $net] <= $eco_routed_slew_target} {
                    lappend sized [list $driver $from]
                    set ok 1
                    break
                }
            }
            if {!$ok} {
                $driver swapMaster $from
            }
        }
        if {!$ok} {
            foreach pair $sized {
                lassign $pair driver from
                $driver swapMaster $from
            }
            return fail
        }
    }
    return $sized
}
proc input_slews {inst} {
    set slews {}
    foreach net [input_nets $inst] {
        dict set slews $net [net_slew $net]
    }
    return $slews
}
# Swap a cell's master, with its drivers where they need it, and keep it
# only where the slacks hold their floors
proc try_master {inst master} {
    global eco_sizing_margin
    lassign [slacks] setup hold
    set old [$inst getMaster]
    set before [input_slews $inst]
    $inst swapMaster $master
    set drivers [size_drivers $inst $before]
    if {$drivers eq "fail"} {
        $inst swapMaster $old
        return 0
    }
    lassign [slacks] new_setup new_hold
    if {$new_setup < min($setup, $eco_sizing_margin) || $new_hold < min($hold, $eco_sizing_margin)} {
        $inst swapMaster $old
        foreach pair $drivers {
            lassign $pair driver from
            $driver swapMaster $from
        }
        return 0
    }
    report_drivers $inst $drivers
    return 1
}
proc report_drivers {inst drivers} {
    global tag grown rows
    foreach pair $drivers {
        lassign $pair driver from
        dict set grown $driver 1
        set box [$driver getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $driver]
        puts [format "%s: new cell %s from %s to %s with its load %s" $tag [$driver getName] [$from getName] \
            [[$driver getMaster] getName] [$inst getName]]
    }
}
set sizes [cell_sizes]
set antenna_master [$db findMaster $antenna_diode]

# Whether a cell can take a wider master on its own place
# The sites it would grow into must hold no cell (the fillers are out),
# and the row must go on that far; a tie cell keeps a site of its own on
# each side (npc.2). The cells of each row are indexed once.
proc row_index {} {
    global block rows
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
proc fits_in_place {inst master} {
    global block tie_cell rows
    set box [$inst getBBox]
    set x0 [$box xMax]
    set x1 [expr {[$box xMin] + [$master getWidth]}]
    if {$x1 <= $x0} {
        return 1
    }
    set site [[$inst getMaster] getSite]
    set pad [$site getWidth]
    set inside 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] == [$box yMin] && [$rbox xMin] <= [$box xMin] && [$rbox xMax] >= $x1} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry ox0 ox1 other
        if {$other eq $inst} {
            continue
        }
        set reach [expr {[[$other getMaster] getName] eq $tie_cell ? $pad : 0}]
        if {$ox0 < $x1 + $reach && $ox1 > $x0 - $reach} {
            return 0
        }
    }
    return 1
}

row_index

# Size up the new cells, a size a round, where the larger cell fits on its own sites
# A new cell that grew past its neighbours was moved up to 66 um by the
# legalizer, and the route that followed left the changed paths 0.17 ns
# slower at sign-off than the pass had measured (link-29, signoff-e7).
set new_cells {}
foreach inst [$block getInsts] {
    if {![physical_cell $inst] && [$inst getMaster] ne $antenna_master && ![dict exists $before_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
set grown {}
for {set round 1} {$round <= 4} {incr round} {
    set swapped 0
    foreach inst $new_cells {
        set slew [load_slew $inst]
        if {$slew <= $eco_routed_slew_target} {
            continue
        }
        set from [[$inst getMaster] getName]
        foreach master [lrange [larger_sizes $inst] 0 0] {
            if {![fits_in_place $inst $master]} {
                puts [format "%s: new cell %s kept at %s, since %s does not fit its place" $tag [$inst getName] $from [$master getName]]
                continue
            }
            if {[try_master $inst $master]} {
                set box [$inst getBBox]
                dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
                dict set grown $inst 1
                incr swapped
                puts [format "%s: new cell %s from %s to %s, its net at %.3f ns (ss), now %.3f ns" $tag [$inst getName] \
                    $from [$master getName] $slew [load_slew $inst]]
            } else {
                puts [format "%s: new cell %s kept at %s, since %s would cost slack" $tag [$inst getName] $from [$master getName]]
            }
        }
    }
    if {$swapped == 0} {
        break
    }
}
puts "$tag: [dict size $grown] new cells sized up"
report_state "new cells sized"

# Size up the new cells on the worst setup path, one at a time, while it gains
# New cells cost nothing against the limit at any size, and the routed
# parasitics show the comparison's maj3 chain slower than the layout
# stage's estimates did.
set timed 0
for {set round 1} {$round <= 40} {incr round} {
    lassign [slacks] setup hold
    if {$setup >= $eco_setup_goal} {
        break
    }
    # Take the path's cells before any change
    # A path's points are stale once a swap is timed: read after a swap on
    # link-42's database, they named pins of other paths, and in link-42's
    # sizing pass reading them aborted OpenSTA.
    set path_end [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
    if {[$path_end slack] * 1e9 > $setup + 1e-6 || [$path_end check_role] ne "setup"} {
        error "$tag: the first path end found is not the worst setup path"
    }
    set path_cells {}
    foreach point [get_property $path_end points] {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
        if {$inst ne "NULL" && [lsearch -exact $path_cells $inst] < 0} {
            lappend path_cells $inst
        }
    }
    set gained 0
    foreach inst $path_cells {
        if {[dict exists $before_cells [$inst getName]] || [$inst getMaster] eq $antenna_master} {
            continue
        }
        set master [lindex [larger_sizes $inst] 0]
        if {$master eq "" || ![fits_in_place $inst $master]} {
            continue
        }
        set from [$inst getMaster]
        set before [input_slews $inst]
        $inst swapMaster $master
        set drivers [size_drivers $inst $before]
        if {$drivers eq "fail"} {
            $inst swapMaster $from
            continue
        }
        lassign [slacks] new_setup new_hold
        if {$new_setup > $setup + 0.001 && $new_hold >= min($hold, $eco_sizing_margin)} {
            report_drivers $inst $drivers
            dict set grown $inst 1
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
            puts [format "%s: new cell %s from %s to %s on the worst path, setup %.4f ns to %.4f ns (ss)" $tag [$inst getName] \
                [$from getName] [$master getName] $setup $new_setup]
            incr timed
            set gained 1
            break
        }
        $inst swapMaster $from
        foreach pair $drivers {
            lassign $pair driver was
            $driver swapMaster $was
        }
    }
    if {!$gained} {
        break
    }
}
puts "$tag: $timed new cells sized up for setup"
report_state "new cells sized for setup"

# Size up the base drivers of the slow nets with new loads, slowest first
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {![dict exists $before_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    set new_load 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $before_cells [[$iterm getInst] getName]]} {
            set new_load 1
        }
    }
    set slew [net_slew $net]
    if {$new_load && $slew > $eco_routed_slew_target} {
        lappend candidates [list $slew $inst]
    }
}
set base_sized {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slew inst
    set from [$inst getMaster]
    set was [lindex [dict get $before_cells [$inst getName]] 0]
    set name [$inst getName]
    # A base cell that is resized already counts; another costs one more
    if {[$from getName] eq $was && [count_changes "before sizing $name"] >= $eco_cell_limit} {
        puts [format "%s: no room left to size %s (%s), its net at %.3f ns (ss)" $tag $name [$from getName] $slew]
        continue
    }
    set chosen ""
    foreach master [larger_sizes $inst] {
        if {![fits_in_place $inst $master]} {
            continue
        }
        if {![try_master $inst $master]} {
            continue
        }
        set now [load_slew $inst]
        if {$now <= $eco_routed_slew_target} {
            set chosen $master
            break
        }
        if {$now <= 0.5} {
            set chosen $master
        }
        $inst swapMaster $from
    }
    if {$chosen eq ""} {
        puts [format "%s: base cell %s (%s) not sized, its net at %.3f ns (ss): no larger size fits its place, keeps the slacks and brings it under 0.5 ns" \
            $tag $name [$from getName] $slew]
        continue
    }
    if {[$inst getMaster] ne $chosen} {
        $inst swapMaster $chosen
    }
    lappend base_sized $inst
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    puts [format "%s: base cell %s from %s to %s, its net at %.3f ns (ss), now %.3f ns" $tag $name [$from getName] \
        [$chosen getName] $slew [load_slew $inst]]
}
puts "$tag: [llength $base_sized] of [llength $candidates] base drivers sized up"
report_state "sized"

# Give each net of the change that no size brought under the target a buffer halfway to its loads
# In link-40 two of the change's nets stayed over 0.5 ns at ss: eco_net_157,
# which _45819_ (a dead a21oi_1 reused in place, with no larger size on its
# sites) drives 50 um at 0.609 ns, and eco_cell_152's output (a nor2_1
# whose driver, an o21ai_4, could not take a larger load) at 0.538 ns. The
# buffer takes the net's loads and stands halfway between the driver and
# the middle of the loads (antenna diodes left out of the middle), so that
# each of the two drives half the wire. Beside its driver, link-44's
# eco_slew_0 drove all of eco_tap_54's 700 um wire and its 22 antenna
# diodes, at 0.812 ns at ss in signoff-e15. The slews read here are those
# of the laid-out extraction; sign-off judges the routed result on the
# views' extraction. Each buffer costs a cell of the limit; the legalizer
# places only the buffers, every other cell locked.
set buffer_master [$db findMaster $eco_tap_buffer]
proc cell_middle {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set slow_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![string match eco_* [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    set slew [net_slew $net]
    if {$slew > $eco_routed_slew_target} {
        lappend slow_nets [list $slew $net]
    }
}
set slew_buffers {}
foreach candidate [lsort -real -decreasing -index 0 $slow_nets] {
    lassign $candidate slew net
    if {[count_changes "before buffering [$net getName]"] >= $eco_cell_limit} {
        puts [format "%s: no room left to buffer %s, at %.3f ns (ss)" $tag [$net getName] $slew]
        continue
    }
    set name eco_slew_[llength $slew_buffers]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $buffer_net
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    lassign [cell_middle [[$net getFirstOutput] getInst]] dx dy
    set loads [lmap iterm [$buffer_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set gates [lmap inst $loads {expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" ? [continue] : $inst}}]
    if {[llength $gates] == 0} {
        set gates $loads
    }
    set lx 0.0
    set ly 0.0
    foreach inst $gates {
        lassign [cell_middle $inst] x y
        set lx [expr {$lx + $x / double([llength $gates])}]
        set ly [expr {$ly + $y / double([llength $gates])}]
    }
    set width [$buffer_master getWidth]
    set height [$buffer_master getHeight]
    $buffer setLocation [expr {round(($dx + $lx) / 2 - $width / 2)}] [expr {round(($dy + $ly) / 2 - $height / 2)}]
    $buffer setPlacementStatus PLACED
    lappend slew_buffers $buffer
    puts [format "%s: %s buffers the loads of %s, at %.3f ns (ss), halfway from %s to the middle of %d loads, %.0f um away" \
        $tag $name [$net getName] $slew [[[$net getFirstOutput] getInst] getName] [llength $gates] \
        [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]]
}
if {[llength $slew_buffers] > 0} {
    legalize_cells $block $slew_buffers $eco_padding $tag
    set_placement_padding -instances [get_cells [lmap buffer $slew_buffers {$buffer getName}]] -left 0 -right 0
    foreach buffer $slew_buffers {
        lassign [cell_middle $buffer] bx by
        lassign [cell_middle [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]] dx dy
        puts [format "%s: %s placed %.1f um from its driver" $tag [$buffer getName] \
            [expr {(abs($bx - $dx) + abs($by - $dy)) / double($dbu)}]]
    }
}
puts "$tag: [llength $slew_buffers] of [llength $slow_nets] slow nets of the change buffered"
report_state "buffered"
report_check_types -max_slew -violators > $report_dir/${tag}_sized.txt

# Route the nets of every changed cell again with met5 held
# Each cell that grew fits on its own sites (fits_in_place), so none is
# legalized and none moves. The legalizer pads the cells that it places,
# so it could move a cell that fits tightly, and the route of moved
# cells' nets brought back slew and setup misses (link-29, link-34). The
# slew buffers above are the only cells that it placed, with every other
# cell locked.
set region {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $laid_cells $name] && [dict get $laid_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend region $inst
    }
}
lappend region {*}$slew_buffers
set rerouted {}
if {[llength $region] > 0} {
    set changed [changed_nets $laid_nets [net_pins $block]]
    set around [region_nets $block $region 0]
    puts "$tag: [llength $region] cells changed, [llength $changed] nets changed, [llength $around] nets on them and their neighbours"
    hold_met5_in_route
    set rerouted [reroute $block [lsort -unique [concat $changed $around]] $tag]
    release_layer_free_space $block
    release_kept_wires $block
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/${tag}_antennas.txt]
set markers [router_markers $report_dir/${tag}_route_drc.rpt]
puts "$tag: [llength $rerouted] nets routed again, $markers router violations, $antenna_nets nets with antenna violations"
if {$markers > 0} {
    puts "$tag: WARNING, $markers router violations are left in the database; sign-off's DRC judges them"
}
set changes [count_changes "after sizing"]
if {$changes > $eco_cell_limit} {
    error "$tag: $changes cells changed, over the limit of $eco_cell_limit"
}

# Write the database, DEF, netlist and abstract
# The flow's view rules take the four files as the finished stage.
set physical {}
foreach pattern {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*} {
    lappend physical {*}[get_lib_cells -quiet */$pattern]
}
write_db $flow_dir/6_final.odb.tmp
file rename -force $flow_dir/6_final.odb.tmp $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [lsort -unique [lmap cell $physical {get_name $cell}]] $flow_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $flow_dir/6_final.lef
puts "$tag: database, DEF, netlist and abstract written"
