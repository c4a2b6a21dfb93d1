# Kangaroo-TNR ECO revision, layout

source flow/setup.tcl
source flow/config_route.tcl
source flow/routing.tcl
source flow/scan.tcl
source flow/incremental.tcl
source eco/eco_config.tcl
source eco/eco_common.tcl
set_thread_count $eco_threads
set base_db $::env(ECO_BASE)
set eco_synth $::env(ECO_SYNTH)

# Clear the outputs of an earlier run, so that a failed run leaves none
foreach suffix {odb def v lef gds} {
    file delete -force $flow_dir/6_final.$suffix
}
file delete -force $flow_dir/6_1_eco.odb $flow_dir/6_1_eco_slow.spef $flow_dir/6_1_eco_fast.spef

puts "eco: base database $base_db, ECO synthesis $eco_synth"
read_db $base_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Record the base cells and nets
set before_cells [record_cells $block]
set before_nets [net_pins $block]
puts "eco: base has [dict size $before_cells] cells besides fill and taps, [dict size $before_nets] signal nets"

# Dump the base netlist and work out the patch
set dump_file $flow_dir/eco_base_netlist.txt
set dump [open $dump_file w]
foreach bterm [$block getBTerms] {
    puts $dump "B\t[$bterm getName]\t[[$bterm getNet] getName]\t[$bterm getIoType]"
}
foreach inst [$block getInsts] {
    if {[physical_cell $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $dump "I\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            puts $dump "P\t[[$iterm getMTerm] getName]\t[$net getName]\t[$iterm getIoType]"
        }
    }
}
close $dump
set rectify_args {}
foreach group $eco_rectify_groups {
    lappend rectify_args --rectify $group
}
exec python3 eco/eco_cones.py --base $dump_file --eco $eco_synth --liberty $slow_lib \
    --out $flow_dir/eco_patch.tcl --work $flow_dir/eco_cones {*}$rectify_args >@ stdout 2>@ stderr
source $flow_dir/eco_patch.tcl

# Keep the base's nets on met5 and via4 out of the router's rip-up
# Sign-off holds those layers shape for shape.
exec python3 eco/wired_nets.py [file rootname $base_db].def --layers met5 M4M5_PR via4 \
    --out $flow_dir/eco_kept_nets.txt >@ stdout 2>@ stderr
read_kept_nets $flow_dir/eco_kept_nets.txt

# Read the constraints and open the global routes for changes
# The ECO's nets get no global route on met5, so that no new wire reaches
# it; detailed routing keeps met5 for the base's wires. The global router
# opens with the base's layers, met1 to met5, and the changed nets are
# routed on met1 to met4 only (incremental_max_layer). With met5 out of
# its layers from the start, the end of the incremental route on
# route-11's database stopped on an assertion in removeWireUsage (link-14),
# most likely at a net that repair had resized a cell of and given back,
# which kept its met5 wiring and was not taken up.
read_routed_constraints
set_routing_resources
set incremental_max_layer met4
remove_fillers
global_route -start_incremental

# Make the patch's nets
set new_nets {}
proc patch_net {kind name} {
    global block new_nets
    if {$kind eq "base"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: base net $name is missing"
        }
        return $net
    }
    if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
            error "eco: net $name exists already"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
}

# Move the select logic off the base nets that the link selects take over
set anchors {}
set sources {}
foreach pair $eco_rectify {
    lassign $pair root source
    set driver [[patch_net base $root] getFirstOutput]
    lappend anchors [$driver getInst]
    $driver disconnect
    $driver connect [patch_net new $source]
    lappend sources $source
}

# Hand the loads of a second copy of a select to the first
set merged {}
foreach pair $eco_merges {
    lassign $pair other root
    set target [patch_net base $root]
    foreach iterm [[patch_net base $other] getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    lappend merged $other
}
puts "eco: [llength $eco_rectify] base select nets taken over, [llength $merged] copies merged"

# Make the new cells, first at the middle of the select logic or the changed registers
if {[llength $anchors] == 0} {
    set anchors [lmap rewire $eco_rewires {$block findInst [lindex $rewire 0]}]
}
set anchor_x 0
set anchor_y 0
foreach inst $anchors {
    lassign [$inst getLocation] x y
    incr anchor_x [expr {$x / [llength $anchors]}]
    incr anchor_y [expr {$y / [llength $anchors]}]
}
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master source pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach pin $pins {
        lassign $pin pin_name kind net_name
        [$inst findITerm $pin_name] connect [patch_net $kind $net_name]
    }
    $inst setLocation $anchor_x $anchor_y
    lappend new_cells $inst
}

# Make the new flops as scan flops
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master peers pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach pin $pins {
        lassign $pin pin_name kind net_name
        [$inst findITerm $pin_name] connect [patch_net $kind $net_name]
    }
    $inst setLocation $anchor_x $anchor_y
    dict set new_flops $inst $peers
    lappend new_cells $inst
}

# Rewire the changed registers
# The select logic of a base net whose complement a link select now drives
# is left without loads, and goes with the dead gates below.
set released [concat $merged $sources]
foreach rewire $eco_rewires {
    lassign $rewire name pin kind net_name
    set iterm [[$block findInst $name] findITerm $pin]
    lappend released [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [patch_net $kind $net_name]
}
puts "eco: [llength $eco_cells] cells and [dict size $new_flops] flops added, [llength $eco_rewires] register pins rewired"

# Sweep the gates that no longer drive anything, from the released nets back
# Each dead gate is cut loose and kept aside for reuse; antenna diodes on a
# dead net go with the net. Registers, clock gates and macros stay.
proc live_net {net} {
    global antenna_diode
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
            return 1
        }
    }
    return 0
}
set dead_cells {}
set dead_diodes 0
while {[llength $released] > 0} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [live_net $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_net [$iterm getNet]]} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $input
            } else {
                lappend released [$input getName]
            }
        }
        lappend dead_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                $iterm disconnect
            }
        }
    } else {
        set outputs [list $net]
    }
    foreach output $outputs {
        foreach iterm [$output getITerms] {
            incr dead_diodes
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $output
    }
}
puts "eco: [llength $dead_cells] dead gates and $dead_diodes antenna diodes cut loose"

# Place each new cell at the middle of the pins that it connects
# Base pins stay where they are; new cells follow each other, so a few
# rounds settle the cone between its registers.
proc pin_spot {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Find the unit of the register or gate behind a net, through buffers and inverters
proc source_unit {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string first . $name] > 0} {
            return [lindex [split $name .] 0]
        }
        set input [$inst findITerm A]
        if {![regexp {__(clk)?(inv|buf)_[0-9]+$} [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set far_nets {}
proc far_net {net} {
    global far_nets eco_far_units eco_far_nets new_nets
    if {![dict exists $far_nets $net]} {
        set name [$net getName]
        set far [expr {![dict exists $new_nets $name] && [source_unit $net] in $eco_far_units}]
        foreach pattern $eco_far_nets {
            if {[string match $pattern $name]} {
                set far 1
            }
        }
        dict set far_nets $net $far
    }
    return [dict get $far_nets $net]
}

proc spread {cells rounds} {
    global eco_base_pull new_nets flop_feeders
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set x 0.0
            set y 0.0
            set count 0.0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {SCD SCE CLK RESET_B SET_B}} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    set others [$net getITerms]
                } else {
                    if {![dict exists $flop_feeders $inst] && [far_net $net]} {
                        continue
                    }
                    set driver [$net getFirstOutput]
                    set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
                }
                set weight [expr {[dict exists $new_nets [$net getName]] ? 1.0 : $eco_base_pull}]
                foreach other $others {
                    if {[$other getInst] eq $inst} {
                        continue
                    }
                    lassign [pin_spot $other] px py
                    set x [expr {$x + $weight * $px}]
                    set y [expr {$y + $weight * $py}]
                    set count [expr {$count + $weight}]
                }
            }
            if {$count > 0} {
                $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
            }
        }
    }
}
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# Put each link select at the place of the select logic whose net it takes over
# The selects then drive the loop's existing wiring from where it began,
# and only the compare and the link's inputs spread.
set fixed {}
foreach pair $eco_rectify anchor $anchors {
    set driver [[patch_net base [lindex $pair 0]] getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $new_cells [$driver getInst]] >= 0} {
        set inst [$driver getInst]
        while 1 {
            $inst setLocation {*}[$anchor getLocation]
            dict set fixed $inst 1
            # An inverter or buffer goes with the new gate that drives it
            # In link-10 the select was a mux2i and an inverter; the mux
            # spread 400 um towards the short filter, and the base gate in
            # front of it drove that wire at 3.2 ns of slew.
            if {![regexp {__(clk)?(inv|buf)_[0-9]+$} [[$inst getMaster] getName]]} {
                break
            }
            set input [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" ? $iterm : [continue]}}] 0] getNet]
            set source [$input getFirstOutput]
            if {$source eq "NULL" || [lsearch -exact $new_cells [$source getInst]] < 0 || [dict exists $fixed [$source getInst]]} {
                break
            }
            set inst [$source getInst]
        }
    }
}
puts "eco: [dict size $fixed] link selects placed at the select logic that they follow"
# Find the new gates in front of the new flops
# They stay with the registers whose values they take, while the other new
# gates leave the far units' nets out of their place (eco_far_units).
set flop_feeders {}
set stack [lmap inst [dict keys $new_flops] {$inst findITerm D}]
while {[llength $stack] > 0} {
    set net [[lindex $stack end] getNet]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || ![dict exists $new_nets [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $flop_feeders [$driver getInst]] || [dict exists $new_flops [$driver getInst]]} {
        continue
    }
    dict set flop_feeders [$driver getInst] 1
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend stack $iterm
        }
    }
}
puts "eco: [dict size $flop_feeders] new gates feed the new flops"
set movable [lmap inst $new_cells {expr {[dict exists $fixed $inst] ? [continue] : $inst}}]
spread $movable $eco_spread_rounds

# Put each new flop beside the register of its clock and gating nearest to its loads
# The loads are the new gates that take its output, apart from those that
# feed it. A flop with a reset takes the register's own copy of the same
# reset, so that no reset net reaches across the block.
proc reset_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__(clk)?buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [$net getName]
}
dict for {inst peers} $new_flops {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst && ![dict exists $flop_feeders [$iterm getInst]]} {
            lassign [pin_spot $iterm] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    set spot [expr {$count > 0 ? [list [expr {round($x / $count)}] [expr {round($y / $count)}]] : [$inst getLocation]}]
    set reset [$inst findITerm RESET_B]
    set best ""
    foreach peer $peers {
        set peer_inst [$block findInst $peer]
        if {$reset ne "NULL"} {
            set peer_reset [$peer_inst findITerm RESET_B]
            if {$peer_reset eq "NULL" || [reset_root [$peer_reset getNet]] ne [reset_root [$reset getNet]]} {
                continue
            }
        }
        set length [distance $spot [$peer_inst getLocation]]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $peer_inst]
        }
    }
    if {$best eq ""} {
        error "eco: no register shares the clock and reset of [$inst getName]"
    }
    lassign $best length peer_inst
    set leaf [[$peer_inst findITerm CLK] getNet]
    lassign [$peer_inst getLocation] x y
    $inst setLocation $x $y
    [$inst findITerm CLK] connect $leaf
    if {$reset ne "NULL"} {
        set peer_reset [[$peer_inst findITerm RESET_B] getNet]
        $reset disconnect
        $reset connect $peer_reset
    }
    puts [format "eco: %s clocked from %s by leaf %s, beside %s (%.1f um from the middle of its loads)%s" [$inst getName] \
        [clock_source [$inst findITerm CLK]] [$leaf getName] [$peer_inst getName] [expr {$length / double($dbu)}] \
        [expr {$reset ne "NULL" ? ", reset from [[$reset getNet] getName]" : ""}]]
}
set new_gates [lmap inst $new_cells {expr {[dict exists $new_flops $inst] ? [continue] : $inst}}]
spread [lmap inst $new_gates {expr {[dict exists $fixed $inst] ? [continue] : $inst}}] $eco_spread_rounds

# Give the base nets that new gates load far from their drivers a buffer of their own
# The nets of the far units (the knee bits from u_config) take a buffer at
# a shorter reach, since the comparison is placed by its delay line taps
# and leaves them out. The link reads the short filter's motion state in the long filter. Loaded
# directly, the short loop's state nets carried that wire too: in link-10
# the short loop lost 2.3 ns of its slack, and antenna repair put 22 diodes
# on one of them, one for each gate that the long wire reached. A buffer
# beside the driver takes the new loads, so the base net keeps its own
# wire and the long one ends at the few new gates.
set taps 0
set tap_master [$db findMaster $eco_tap_buffer]
proc tap_new_loads {net loads} {
    global block tap_master taps new_cells new_gates
    set name eco_tap_$taps
    set tap [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $tap_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tap_net
    }
    $tap setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    lappend new_cells $tap
    lappend new_gates $tap
    incr taps
    return $tap
}
proc new_loads {net cells} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [lsearch -exact $cells [$iterm getInst]] >= 0 ? $iterm : [continue]}}]
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $new_cells [$driver getInst]] >= 0} {
        continue
    }
    set loads [new_loads $net $new_cells]
    if {[llength $loads] == 0} {
        continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [pin_spot $iterm] px py
        set x [expr {$x + $px / [llength $loads]}]
        set y [expr {$y + $py / [llength $loads]}]
    }
    set spot [pin_spot $driver]
    set reach [expr {[far_net $net] ? $eco_far_tap_distance : $eco_tap_distance}]
    if {[distance $spot [list $x $y]] <= $reach * $dbu} {
        continue
    }
    set tap [tap_new_loads $net $loads]
    puts [format "eco: %s buffers %d new loads of %s, %.0f um from its driver" [$tap getName] [llength $loads] [$net getName] \
        [expr {[distance $spot [list $x $y]] / double($dbu)}]]

    # Repeat a tap net halfway when it is long
    # The 1.2 mm tap nets run on met3, since met5 is frozen, and four of
    # them still broke the antenna rule on met3 after three rounds of
    # repair and 196 diodes (link-18).
    if {[distance $spot [list $x $y]] > $eco_repeat_distance * $dbu} {
        set repeater [tap_new_loads [[$tap findITerm X] getNet] $loads]
        lassign $spot sx sy
        $repeater setLocation [expr {round(($sx + $x) / 2)}] [expr {round(($sy + $y) / 2)}]
        puts "eco: [$repeater getName] repeats [$tap getName] halfway to its loads"
    }
}
puts "eco: $taps base nets buffered for their new loads"

# Reuse dead gates of the same function near where new gates want to be
# A dead gate that takes over a new gate's pins keeps its own size and
# place, so the placement around it does not change. The nearest pairs go
# first, and a gate of the same size wins a tie.
proc cell_family {inst} {
    return [regsub {_[0-9]+$} [[$inst getMaster] getName] ""]
}
proc cell_size {inst} {
    return [regsub {^.*_} [[$inst getMaster] getName] ""]
}
proc reuse_pairs {cells {weakest 0}} {
    global dead_cells eco_reuse_distance dbu
    set pairs {}
    foreach inst $cells {
        foreach dead $dead_cells {
            if {[cell_family $dead] eq [cell_family $inst] && (!$weakest || [cell_size $dead] >= [cell_size $inst])} {
                set length [distance [$inst getLocation] [$dead getLocation]]
                if {$length <= $eco_reuse_distance * $dbu} {
                    lappend pairs [list [expr {$length + ([$dead getMaster] eq [$inst getMaster] ? 0 : 1)}] $inst $dead]
                }
            }
        }
    }
    return [lsort -integer -index 0 $pairs]
}
set pairs [reuse_pairs $new_gates]
set taken {}
set reused {}
foreach pair $pairs {
    lassign $pair length inst dead
    if {[dict exists $taken $inst] || [dict exists $taken $dead]} {
        continue
    }
    dict set taken $inst 1
    dict set taken $dead 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$dead findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    lappend reused $dead
}
set new_cells [lmap inst $new_cells {expr {[dict exists $taken $inst] ? [continue] : $inst}}]
set new_gates [lmap inst $new_gates {expr {[dict exists $taken $inst] ? [continue] : $inst}}]
set dead_cells [lmap dead $dead_cells {expr {[dict exists $taken $dead] ? [continue] : $dead}}]
puts "eco: [llength $reused] dead gates reused in place, [llength $new_cells] new cells left to place"
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}

# Stitch each new flop into a chain of its clock, between two close flops
# A pair whose first flop also feeds the second's D is a synchronizer or
# shift run that the chains keep together, so it is not split.
dict for {inst peers} $new_flops {
    set source [clock_source [$inst findITerm CLK]]
    set spot [$inst getLocation]
    set best ""
    foreach follower [$block getInsts] {
        set shift_in [$follower findITerm SCD]
        if {$shift_in eq "NULL" || $follower eq $inst} {
            continue
        }
        set net [$shift_in getNet]
        if {$net eq "NULL" || [dict exists $kept_nets [$net getName]]} {
            # A chain net on met5 would be routed again, and sign-off holds
            # met5 shape for shape (ratio[0]'s in link-10).
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
            continue
        }
        set leader [$driver getInst]
        if {[$leader findITerm SCD] eq "NULL" || [[$follower findITerm D] getNet] eq $net} {
            continue
        }
        set cost [expr {[distance $spot [$leader getLocation]] + [distance $spot [$follower getLocation]] \
            - [distance [$leader getLocation] [$follower getLocation]]}]
        if {($best eq "" || $cost < [lindex $best 0]) && [clock_source [$follower findITerm CLK]] eq $source \
            && [clock_source [$leader findITerm CLK]] eq $source} {
            set best [list $cost $leader $follower]
        }
    }
    if {$best eq ""} {
        error "eco: no chain pair on $source for [$inst getName]"
    }
    lassign $best cost leader follower
    set shift_in [$follower findITerm SCD]
    set shift_net [$shift_in getNet]
    [$inst findITerm SCD] connect $shift_net
    [$inst findITerm SCE] connect [[$follower findITerm SCE] getNet]
    $shift_in disconnect
    $shift_in connect [[$inst findITerm Q] getNet]
    puts [format "eco: %s stitched between %s and %s, %.1f um longer" [$inst getName] [$leader getName] \
        [$follower getName] [expr {$cost / double($dbu)}]]
}

# Legalize the new cells, padded, with every other cell locked
# Locked cells keep their wires. The padding keeps new cells off their
# neighbours' pins, since cells legalized tight between locked ones left
# pins that the router reached only by tearing up its neighbours' wires.
proc legalize_new {} {
    global block new_set eco_padding
    set names {}
    foreach inst [dict keys $new_set] {
        lappend names [$inst getName]
    }
    set_placement_padding -instances [get_cells $names] -left $eco_padding -right $eco_padding
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $locked] cells locked, [dict size $new_set] new ones to legalize"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
set new_set {}
foreach inst $new_cells {
    dict set new_set $inst 1
}
legalize_new


# Keep repair to the nets of the new and reused gates and the cells on them
# A buffer in front of a load needs the load's cell free as well.
set free_nets {}
foreach inst [concat $new_cells $reused] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
            dict set free_nets [$iterm getNet] 1
        }
    }
}
set free_cells {}
foreach net [dict keys $free_nets] {
    foreach iterm [$net getITerms] {
        dict set free_cells [$iterm getInst] 1
    }
}

# Free the other nets of the base cells on those nets too, and the cells on them
# Repair that buffers in front of such a cell moves its pin to a new net,
# which stops with ODB-0372 when the pin's net is held, and with RSZ-3006
# when a load on it is.
foreach inst [dict keys $free_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set free_nets $net 1
        }
    }
}
foreach net [dict keys $free_nets] {
    foreach iterm [$net getITerms] {
        dict set free_cells [$iterm getInst] 1
    }
}
proc hold_base {touch} {
    global block free_cells free_nets
    foreach inst [$block getInsts] {
        if {![dict exists $free_cells $inst]} {
            $inst setDoNotTouch $touch
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $free_nets $net]} {
            $net setDoNotTouch $touch
        }
    }
}
hold_base 1

# Time the changed paths on placement estimates
# The changed paths end at the register and macro pins that the new cells
# reach, the long loop's state registers among them, and at the new flops.
proc reached_pins {cells} {
    set stack {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend stack [$iterm getNet]
            }
        }
    }
    set seen {}
    set pins {}
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
                    dict set pins [$inst getName]/[[$iterm getMTerm] getName] 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stack [$output getNet]
                }
            }
        }
    }
    return [dict keys $pins]
}
set endpoints {}
foreach name [reached_pins $new_cells] {
    lappend endpoints [get_pins $name]
}
dict for {inst peers} $new_flops {
    lappend endpoints [get_pins [$inst getName]/D]
}
puts "eco: [llength $endpoints] endpoints on the changed paths"
proc endpoint_slacks {} {
    global endpoints
    set setup {}
    set hold {}
    foreach pin $endpoints {
        lappend setup [get_property $pin slack_max]
        lappend hold [get_property $pin slack_min]
    }
    return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
proc report_endpoints {when} {
    lassign [endpoint_slacks] setup hold
    puts [format "eco: %s, changed endpoints setup slack %.3f ns, hold slack %.3f ns" $when $setup $hold]
    return [list $setup $hold]
}
estimate_parasitics -placement
report_endpoints "before repair"
report_checks -path_delay max -through [get_pins [lmap inst $new_cells {string cat [$inst getName] /*}]] \
    -format full_clock_expanded -fields {slew cap fanout}

# Size the new gates up until each drives its net within the slew target
# Synthesis leaves the copied gates at their smallest sizes, and the link
# logic spans the long filter, the configuration registers and the short
# filter's loop; sizing costs no cells where buffering would.
proc size_for_slew {cells target} {
    global dont_use
    set sizes [cell_sizes]
    set resized 0
    for {set pass 0} {$pass < 4} {incr pass} {
        estimate_parasitics -placement
        set slow {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                    if {[get_property $pin slew_max] > $target} {
                        lappend slow $inst
                        break
                    }
                }
            }
        }
        set swapped 0
        foreach inst $slow {
            regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} [[$inst getMaster] getName] -> family size
            foreach candidate [dict get $sizes $family] {
                lassign $candidate next master
                set banned 0
                foreach pattern $dont_use {
                    if {[string match $pattern [$master getName]]} {
                        set banned 1
                    }
                }
                if {$next > $size && !$banned} {
                    $inst swapMaster $master
                    incr swapped
                    break
                }
            }
        }
        incr resized $swapped
        if {$swapped == 0} {
            break
        }
    }
    return $resized
}

# Repair the new gates by size, then their timing, and legalize after each round
# New buffers and every resized cell go to the legalizer; a resized cell
# counts as changed whether it moves or not.
proc collect_changed {} {
    global block new_set before_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new_set $inst]} {
            continue
        }
        if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
            dict set new_set $inst 1
        }
    }
}
# Repair timing with the base held, going on where the repair stops at a held cell
# A move that would cut a held base cell's pin from its net stops the
# repair (ODB-0372, RSZ-3006) instead of passing that move over; the moves
# made up to then stand, and the next round goes on from them.
proc held_repair {args} {
    if {[catch {repair_timing {*}$args} message]} {
        if {![regexp {ODB-0372|RSZ-3006} $message]} {
            error $message
        }
        puts "eco: repair_timing $args stopped at a held cell: $message"
    }
}
set before_repair [llength [$block getInsts]]
set sized [size_for_slew $new_cells $eco_slew_target]
puts "eco: $sized sizes raised for slew"
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    estimate_parasitics -placement
    held_repair -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal
    held_repair -hold -hold_margin $hold_margin
    collect_changed
    legalize_new
    estimate_parasitics -placement
    lassign [report_endpoints "repair round $round"] setup_slack hold_slack
    if {$setup_slack >= 0 && $hold_slack >= 0} {
        break
    }
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"
hold_base 0

# Let dead buffers stand in for the buffers that repair added, then sweep the rest
# The dead buffers still hold their sites, so a repair buffer with a dead
# buffer of at least its strength within reach hands its pins over and is
# removed.
set repair_buffers {}
foreach inst [dict keys $new_set] {
    if {![dict exists $before_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
        lappend repair_buffers $inst
    }
}
set taken {}
foreach pair [reuse_pairs $repair_buffers 1] {
    lassign $pair length inst dead
    if {[dict exists $taken $inst] || [dict exists $taken $dead]} {
        continue
    }
    dict set taken $inst 1
    dict set taken $dead 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$dead findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    dict unset new_set $inst
    odb::dbInst_destroy $inst
    lappend reused $dead
}
set swept 0
foreach dead $dead_cells {
    if {![dict exists $taken $dead]} {
        odb::dbInst_destroy $dead
        incr swept
    }
}
puts "eco: [expr {[dict size $taken] / 2}] repair buffers taken over by dead buffers, $swept dead gates swept"

# Give resized cells of the base back their own size where the changed paths keep their slack
# Repair upsized some base and reused gates on the changed paths, and each
# one counts as changed.
estimate_parasitics -placement
set floor [tcl::mathfunc::min $eco_setup_margin [lindex [report_endpoints "before sizes are given back"] 0]]
set given_back 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        continue
    }
    lassign [dict get $before_cells $name] original location orient
    set current [$inst getMaster]
    if {$original eq [$current getName]} {
        continue
    }
    $inst swapMaster [$db findMaster $original]
    if {[lindex [endpoint_slacks] 0] < $floor} {
        $inst swapMaster $current
    } else {
        $inst setOrient $orient
        $inst setLocation {*}$location
        set_placement_padding -instances [get_cells $name] -left 0 -right 0
        dict unset new_set $inst
        incr given_back
    }
}
puts "eco: $given_back resized cells given back their base size"


# Give the base nets that new gates load a buffer of their own where their
# own driver cannot carry the new wire
# signoff-e1 (link-17) found 455 pins over 0.5 ns at ss on 38 base nets
# whose small registers, the knee bits and the difference and history delay
# taps, now also drive the comparison 140 to 340 um away: 0.56 to 1.72 ns on
# the routed parasitics, within 0.1 ns of their placement estimates. A
# buffer beside the driver takes the new loads, as for the far nets above,
# and the base loads keep their own wire. It comes after timing repair,
# whose buffers take some of those loads already: before it, 56 nets were
# over 0.5 ns, which with the rest of the change passed the cell limit.
estimate_parasitics -placement
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $before_cells [[$driver getInst] getName]] || [lsearch -exact $reused [$driver getInst]] >= 0} {
        continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![dict exists $before_cells [$inst getName]] || [lsearch -exact $reused $inst] >= 0} {
            lappend loads $iterm
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {[llength $loads] == 0 || $worst <= $eco_tap_slew} {
        continue
    }
    lappend candidates [list $worst $net $loads]
}

# Give the loads of a new cell at its largest size a buffer as well
# The cfg_link flop (sdfrtp_4) beside the comparison also drives its load
# mux by u_config, and that pin was at 0.69 ns at ss in signoff-e7. A scan
# chain's next flop stays on the flop's own net.
set sizes [cell_sizes]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $before_cells [[$driver getInst] getName]]} {
        continue
    }
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} [[[$driver getInst] getMaster] getName] -> family size] \
        || $size < [lindex [dict get $sizes $family] end 0]} {
        continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {[[$iterm getMTerm] getName] ni {SCD SCE}} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] > 0 && $worst > $eco_tap_slew} {
        lappend candidates [list $worst $net $loads]
    }
}

# Buffer the slowest nets first, as far as the cell limit allows
# On route-11's database 61 nets were over 0.45 ns here, three more than
# the limit left room for.
set room [expr {$eco_cell_limit - $eco_tap_reserve - [count_changes "before the slew buffers"]}]
set slow_taps 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate worst net loads
    if {$slow_taps >= $room} {
        puts [format "eco: no room left to buffer %s, whose slew at ss is %.3f ns on placement estimates" [$net getName] $worst]
        continue
    }
    set tap [tap_new_loads $net $loads]
    $tap setPlacementStatus PLACED
    dict set new_set $tap 1
    incr slow_taps
    puts [format "eco: %s buffers %d new loads of %s, whose slew at ss is %.3f ns on placement estimates" \
        [$tap getName] [llength $loads] [$net getName] $worst]
}
puts "eco: $slow_taps of [llength $candidates] base nets buffered for the slew of their new loads"
if {$slow_taps > 0} {
    legalize_new
}

# Repair the changed paths again with the slew buffers in, on the new cells alone
# In link-19 the buffers took the changed paths from +0.300 ns to +0.119 ns
# on placement estimates, and routing left them at -0.162 ns. With the base
# cells around them free as well, this repair resized 9 base cells and moved
# 7 of them in link-28, 14 changes of the 250.
if {$slow_taps > 0} {
    set free_cells {}
    set free_nets {}
    foreach inst [dict keys $new_set] {
        if {[dict exists $before_cells [$inst getName]]} {
            continue
        }
        dict set free_cells $inst 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
                dict set free_nets [$iterm getNet] 1
            }
        }
    }
    hold_base 1
    estimate_parasitics -placement
    held_repair -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal
    hold_base 0
    collect_changed
    legalize_new
    estimate_parasitics -placement
    report_endpoints "after the slew buffers"
}

# Size the new cells once more, with every other cell held
# Without buffering no load has to be free, so the base and reused cells
# can all stay as they are now.
set free_cells {}
foreach inst [dict keys $new_set] {
    if {![dict exists $before_cells [$inst getName]]} {
        dict set free_cells $inst 1
    }
}
set free_nets {}
foreach net [$block getNets] {
    dict set free_nets $net 1
}
hold_base 1
estimate_parasitics -placement
held_repair -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
hold_base 0
legalize_new
estimate_parasitics -placement
lassign [report_endpoints "after repair"] setup_slack hold_slack
foreach pin $endpoints {
    if {[get_property $pin slack_max] == $setup_slack} {
        report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew cap fanout}
        break
    }
}

# Count the slew misses on the nets that new and reused gates drive
set slew_misses 0
foreach net [dict keys $free_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $before_cells [[$driver getInst] getName]] && [lsearch -exact $reused [$driver getInst]] < 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > 0.5} {
            incr slew_misses
        }
    }
}
puts "eco: $slew_misses pins on nets of new and reused gates over 0.5 ns of slew on placement estimates"

# Keep a result over the limit aside, with its netlist, and stop
proc reject {why} {
    global flow_dir
    set physical {}
    foreach pattern {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*} {
        lappend physical {*}[get_lib_cells -quiet */$pattern]
    }
    write_db $flow_dir/eco_rejected.odb
    write_verilog -remove_cells [lsort -unique [lmap cell $physical {get_name $cell}]] $flow_dir/eco_rejected.v
    error "eco: $why; the result is in $flow_dir/eco_rejected.odb"
}

# Stop before routing when the placed change is over the limit already
# Routing only adds antenna diodes.
set changes [count_changes "before routing"]
if {$changes > $eco_cell_limit} {
    reject "$changes cells changed before routing, over the limit of $eco_cell_limit"
}

# Stop here for a placement trial (ECO_STOP=placed)
# The placed database serves to judge a change of placement before an hour
# of routing is spent on it.
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
    write_db $flow_dir/eco_placed.odb
    puts "eco: placement trial, eco_placed.odb written, not routed"
    exit 0
}

# Route every net whose pins changed or moved again, then repair its antennas
set region {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[physical_cell $inst]} {
        continue
    }
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend region $inst
    }
}
set changed [changed_nets $before_nets [net_pins $block]]
set around [region_nets $block $region $eco_route_reach]
puts "eco: [llength $changed] nets changed, [llength $around] nets within $eco_route_reach um of the [llength $region] changed cells"
# Hold met5 as the base left it while the changed nets are routed (eco/eco_common.tcl)
hold_met5_in_route
set rerouted [reroute $block [lsort -unique [concat $changed $around]] eco]
release_layer_free_space $block
release_kept_wires $block
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.txt]

# Fill the rows again and connect the supplies
# The new cells' padding served their legalization only; left on, the
# placement check fails on every filler beside them.
set_placement_padding -instances [get_cells [lmap inst [dict keys $new_set] {$inst getName}]] -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count what the router left
set markers [router_markers $report_dir/eco_route_drc.rpt]
puts "eco: $markers router violations, $antenna_nets nets with antenna violations"

set changes [count_changes "after routing"]
puts "eco: [llength $rerouted] nets rerouted"

# Write the laid-out database for the sizing pass
# eco/eco_resize.tcl sizes the new cells again on this database's own
# extraction and writes the files that the flow's view rules take.
if {$markers > 0} {
    puts "eco: WARNING, $markers router violations are left in the database; sign-off's DRC judges them"
}
if {$changes > $eco_cell_limit} {
    reject "$changes cells changed (limit $eco_cell_limit), $markers router violations"
}
write_db $flow_dir/6_1_eco.odb.tmp
file rename -force $flow_dir/6_1_eco.odb.tmp $flow_dir/6_1_eco.odb
puts "eco: 6_1_eco.odb written"
