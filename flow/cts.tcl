# Kangaroo-TNR clock tree

source flow/setup.tcl
read_db $flow_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the functional constraints, clocks still ideal
read_constraints func
set_wire_estimates
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]
free_test_pins

# Buffer each clock at its pin
# Without it the pin drives the wire to the tree's root, over a millimetre.
# The buffer is not a clock buffer, which the tree builder would take for
# a tree already built and skip.
foreach clock {pix_clk pclk} {
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -net $clock -buffer_cell $clock_port_buffer -location [list $x $y] \
        -buffer_name ${clock}_input -net_name ${clock}_buffered
}

# Give the SRAMs a tree of their own, rooted at their centre
# The tree builder would hang them with the clock gates on one tree and
# delay every register to match it. Their root is fed from the clock's pin
# buffer, and is no clock buffer, which the tree builder would take for a
# tree already built.
set db [ord::get_db]
set sram_pins {}
set sram_trees {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {clk0 clk1} {
            dict lappend sram_pins [[[$inst findITerm $pin] getNet] getName] [$inst findITerm $pin]
        }
    }
}
foreach {feed iterms} $sram_pins {
    set port_buffer [[[$block findNet $feed] getFirstOutput] getInst]
    set clock [[lindex [[[$port_buffer findITerm A] getNet] getBTerms] 0] getName]
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
    }
    set root [odb::dbInst_create $block [$db findMaster $clock_port_buffer] ${clock}_sram_root]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    [$root findITerm A] connect [$block findNet $feed]
    set net [odb::dbNet_create $block ${clock}_sram]
    $net setSigType CLOCK
    [$root findITerm X] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    dict set sram_trees $clock $iterms
    puts "cts: [llength $iterms] SRAM clock pins on a tree of their own from $clock"
}

# Build one tree for each clock
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets

# Give the registers on the tree's branches a leaf buffer of their own
# Global routing keeps a clock net on the clock layers only when no register
# hangs on it. A branch with one register on it went on met1 and met2 for
# 1.7 mm and gave its leaf buffers 1.2 ns of slew at ss once routed. The
# registers there were also a leaf buffer early, which the new buffer makes up.
set branch_buffers 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact [concat $clock_buffers $clock_root_buffer] [[[$driver getInst] getMaster] getName]] < 0} {
        continue
    }
    set branches 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $clock_buffers $master] >= 0 && ![string match clkload* [$inst getName]]} {
            incr branches
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *dlclkp* $master]} {
            lappend registers $iterm
        }
    }
    if {$branches == 0 || [llength $registers] == 0} {
        continue
    }
    set groups {}
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index 0] x0 y0
            if {abs($x - $x0) + abs($y - $y0) <= $clock_cluster_diameter * $dbu} {
                lset groups $index end+1 $iterm
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list [list $x $y] $iterm]
        }
    }
    foreach group $groups {
        set x 0
        set y 0
        set pins {}
        foreach iterm [lrange $group 1 end] {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / ([llength $group] - 1) / $dbu}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / ([llength $group] - 1) / $dbu}]
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        insert_buffer -load_pins $pins -buffer_cell $branch_leaf_buffer -location [list $x $y] \
            -buffer_name branch_leaf -net_name branch_leaf_clock
        incr branch_buffers
    }
}
puts "cts: $branch_buffers leaf buffers for registers on the tree's branches"
estimate_parasitics -placement

# Repeat the clock port buffers' nets
# Each pin buffer drives its tree's root and the SRAM tree's root, about
# 2 mm away at the core's middle. A repeater goes on the way to the roots'
# middle every so many microns, all roots behind it, so that both trees
# keep the same delay from the pin.
set port_repeaters 0
foreach clock {pix_clk pclk} {
    set pin_buffer [[lindex [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
    set net [[$pin_buffer findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
    set x1 0.0
    set y1 0.0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set x1 [expr {$x1 + $x / double([llength $loads])}]
        set y1 [expr {$y1 + $y / double([llength $loads])}]
    }
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {int(ceil($length / ($clock_port_repeat_spacing * $dbu))) - 1}]
    for {set index 1} {$index <= $count} {incr index} {
        # The point at this share of the way, along x first and then y
        set along [expr {$length * $index / ($count + 1)}]
        if {$along <= abs($dx)} {
            set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
        }
        insert_buffer -load_pins $pins -buffer_cell $clock_root_buffer -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name ${clock}_port_repeater -net_name ${clock}_repeated
        incr port_repeaters
    }
    puts [format "cts: %s roots %.0f um from the pin buffer, %d repeaters" $clock [expr {$length / $dbu}] [expr {max($count, 0)}]]
}
puts "cts: $port_repeaters repeaters on the clock port buffers' nets"

# Repeat the long wires of the SRAM tree
# Its few sinks lie up to a millimetre from the tree's taps, which gave
# 1 to 2 ns of slew at ss. Each pin gets a chain of its own: a buffer beside
# its driver when that drives others too, then one every so many microns
# along the way to the pin.
set repeaters 0
foreach iterms [dict values $sram_trees] {
    foreach iterm $iterms {
        while 1 {
            set net [$iterm getNet]
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x0 y0
            set box [$iterm getBBox]
            set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
            set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
            set dx [expr {$x1 - $x0}]
            set dy [expr {$y1 - $y0}]
            set step [expr {$sram_repeater_spacing * $dbu}]
            if {[llength [$net getITerms]] > 2} {
                set x $x0
                set y $y0
            } elseif {abs($dx) + abs($dy) <= $step} {
                break
            } elseif {$step <= abs($dx)} {
                set x [expr {$x0 + ($dx < 0 ? -$step : $step)}]
                set y $y0
            } else {
                set x $x1
                set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($step - abs($dx))}]
            }
            set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            insert_buffer -load_pins $load -buffer_cell $sram_repeater -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name sram_clock_repeater -net_name sram_clock_repeated
            incr repeaters
        }
    }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $repeaters repeaters on the SRAM tree"

# Upsize the clock buffers that drive slow edges
# Clock pins may see 150 ps at tt, about 0.27 ns at ss by the kit's delay
# ratio. A buffer whose loads see more than the target at ss on placement
# estimates takes the next size, a size a pass.
set_propagated_clock [all_clocks]
set upsized 0
for {set pass 1} {$pass < [llength $clock_buffers]} {incr pass} {
    set slow {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set size [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $clock_buffers] - 1} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > $clock_slew_target} {
                lappend slow [list $inst [lindex $clock_buffers [expr {$size + 1}]]]
                break
            }
        }
    }
    foreach pair $slow {
        lassign $pair inst master
        $inst swapMaster [$db findMaster $master]
    }
    incr upsized [llength $slow]
    estimate_parasitics -placement
    if {[llength $slow] == 0} {
        break
    }
}
detailed_placement
estimate_parasitics -placement
set slow_pins 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_target} {
        incr slow_pins
    }
}
puts [format "cts: %d clock buffers upsized for slew, %d register clock pins over %.2f ns (ss), worst %.3f ns" \
    $upsized $slow_pins $clock_slew_target $worst]

# Split the clock nets that the largest buffer cannot drive
# On route-10's extracted parasitics, eight upper nets whose clkbuf_16
# drives 11 to 22 leaf buffers across up to 800 um, and three leaf nets of
# the reorder write gate whose registers sit 450 um south of their buffers,
# gave their loads 0.43 to 0.66 ns at ss (signoff-6). Placement estimates
# put the first kind over the target and the second under it, so a net is
# also split when a register or clock gate on it lies beyond the split
# distance. Upper nets, whose loads are clock buffers, are judged by slew
# alone against the net target, since their loads lie apart by design and
# each split moves wire up the tree: a first version that held them to the
# register target split 81 nets in two passes, the forks of the tree among
# them. It is
# cut at the widest gap along the longer side of its loads' box, and a copy
# of its buffer, fed from the buffer's own input, drives the group further
# from the buffer from that group's middle. The branch keeps its number of
# buffers, so its delay moves only by the wire that changes place.
proc clock_net_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc clock_net_to_split {net} {
    global clock_buffers clock_root_buffer clock_slew_target clock_net_slew_target clock_split_distance dbu
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "CLOCK"} {
        return 0
    }
    set buffer [$driver getInst]
    if {[lsearch -exact [concat $clock_buffers $clock_root_buffer] [[$buffer getMaster] getName]] < 0} {
        return 0
    }
    set loads [clock_net_loads $net]
    if {[llength $loads] < 2} {
        return 0
    }
    set leaf 0
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set leaf 1
        }
    }
    # A branch of the tree with two loads is its fork, which a split
    # would only move up a level
    if {!$leaf && [llength $loads] < 3} {
        return 0
    }
    lassign [$buffer getLocation] bx by
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set register [expr {[[$iterm getMTerm] getName] eq "CLK"}]
        if {$register && abs($x - $bx) + abs($y - $by) > $clock_split_distance * $dbu} {
            return 1
        }
        set target [expr {$leaf ? $clock_slew_target : $clock_net_slew_target}]
        if {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > $target} {
            return 1
        }
    }
    return 0
}
proc split_clock_net {net} {
    global block
    set buffer [[$net getFirstOutput] getInst]
    set master [$buffer getMaster]
    set input [[$buffer findITerm A] getNet]
    set spots {}
    foreach iterm [clock_net_loads $net] {
        set box [[$iterm getInst] getBBox]
        lappend spots [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap spot $spots {lindex $spot 1}]
    set ys [lmap spot $spots {lindex $spot 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set spots [lsort -integer -index $axis $spots]
    set widest -1
    set cut 1
    for {set index 1} {$index < [llength $spots]} {incr index} {
        set gap [expr {[lindex $spots $index $axis] - [lindex $spots [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    lassign [$buffer getLocation] bx by
    set far ""
    foreach group [list [lrange $spots 0 [expr {$cut - 1}]] [lrange $spots $cut end]] {
        set cx [expr {round([tcl::mathop::+ 0 {*}[lmap spot $group {lindex $spot 1}]] / double([llength $group]))}]
        set cy [expr {round([tcl::mathop::+ 0 {*}[lmap spot $group {lindex $spot 2}]] / double([llength $group]))}]
        set length [expr {abs($cx - $bx) + abs($cy - $by)}]
        if {$far eq "" || $length > [lindex $far 0]} {
            set far [list $length $group $cx $cy]
        }
    }
    lassign $far length group cx cy
    set name [$buffer getName]_split
    for {set suffix 1} {[$block findInst $name] ne "NULL"} {incr suffix} {
        set name [$buffer getName]_split$suffix
    }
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
    return [format "%s: %d of %d loads to %s, %.0f um from the buffer" [$net getName] [llength $group] [llength $spots] $name \
        [expr {$length / double([$block getDbUnitsPerMicron])}]]
}
set split 0
for {set pass 1} {$pass <= $clock_split_passes} {incr pass} {
    set nets [lmap net [$block getNets] {expr {[clock_net_to_split $net] ? $net : [continue]}}]
    if {[llength $nets] == 0} {
        break
    }
    foreach net $nets {
        puts "cts: split [split_clock_net $net]"
    }
    incr split [llength $nets]
    detailed_placement
    estimate_parasitics -placement
}
set left [llength [lmap net [$block getNets] {expr {[clock_net_to_split $net] ? $net : [continue]}}]]
set slow_pins 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_target} {
        incr slow_pins
    }
}
puts [format "cts: %d clock nets split in %d passes, %d still over target or distance; %d register clock pins over %.2f ns (ss), worst %.3f ns" \
    $split [expr {$pass - 1}] $left $slow_pins $clock_slew_target $worst]

# Delay each SRAM clock pin to the registers around it at the slow corner
# The half-cycle read and the write both see the offset between an SRAM's
# clock and the registers within the neighbourhood that its paths reach. A
# chain of buffers goes in front of the tree's root while every pin is
# early by more than half a step, then in front of each pin while that pin
# still is. With the root alone, the west ring SRAM lay 0.661 ns after its
# registers.
set ::clock_tree_built 1
set registers {}
foreach pin [all_registers -clock_pins] {
    if {![string match *dlclkp* [get_name [[$pin instance] cell]]]} {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        lappend registers [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# The registers' arrivals do not change while the SRAM tree is delayed,
# so each pin's target is measured once.
proc sram_offsets {clock iterms} {
    global registers sram_neighbourhood dbu sram_targets
    set offsets {}
    foreach iterm $iterms {
        if {![info exists sram_targets($iterm)]} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set around {}
            foreach register $registers {
                lassign $register pin rx ry
                if {abs($rx - $x) + abs($ry - $y) <= $sram_neighbourhood * $dbu} {
                    set latency [clock_latency $pin $clock]
                    if {[dict exists $latency slow]} {
                        lappend around [dict get $latency slow]
                    }
                }
            }
            set sram_targets($iterm) [expr {[llength $around] > 0 ? [tcl::mathop::+ {*}$around] / [llength $around] : [mean_clock_arrival $clock slow]}]
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        sta::worst_slack_cmd max
        lappend offsets [expr {[dict get [clock_latency $pin $clock] slow] - $sram_targets($iterm)}]
    }
    return $offsets
}
foreach {clock iterms} $sram_trees {
    for {set step 0} {$step <= $sram_delay_limit} {incr step} {
        set offsets [sram_offsets $clock $iterms]
        set latest [tcl::mathfunc::max {*}$offsets]
        puts [format "cts: %s SRAM pins %.3f to %+.3f ns from their registers (ss), %d root delay buffers" \
            $clock [tcl::mathfunc::min {*}$offsets] $latest $step]
        if {$latest >= -$sram_delay_step / 2} {
            break
        }
        insert_buffer -load_pins [get_pins ${clock}_sram_root/A] -buffer_cell $sram_delay_buffer \
            -buffer_name ${clock}_sram_delay -net_name ${clock}_sram_delayed
        estimate_parasitics -placement
    }
    set pin_buffers 0
    foreach iterm $iterms {
        for {set step 0} {$step < $sram_delay_limit} {incr step} {
            if {[lindex [sram_offsets $clock [list $iterm]] 0] >= -$sram_delay_step / 2} {
                break
            }
            set box [$iterm getBBox]
            insert_buffer -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                -buffer_cell $sram_delay_buffer -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name ${clock}_sram_pin_delay -net_name ${clock}_sram_pin_delayed
            estimate_parasitics -placement
            incr pin_buffers
        }
    }
    set offsets [sram_offsets $clock $iterms]
    puts [format "cts: %s SRAM pins %+.3f to %+.3f ns from their registers (ss), %d pin delay buffers" \
        $clock [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $pin_buffers]
}
detailed_placement

# Delay the port registers that the tree clocks early
# A port budget counts from the mean arrival, so each register at a port
# must lie near it. Those over the target early at the slow corner get a
# buffer in front of their clock pins, one for each leaf, at the centre of
# the pins it drives.
set port_pins [port_registers]
foreach clock {pix_clk pclk} {
    set mean [mean_clock_arrival $clock slow]
    set early {}
    foreach name $port_pins {
        set pin [get_pins $name]
        set latency [clock_latency $pin $clock]
        if {[dict exists $latency slow] && [dict get $latency slow] < $mean - $port_offset_target} {
            dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    dict for {net pins} $early {
        set x 0
        set y 0
        foreach pin $pins {
            set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins] / $dbu}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins] / $dbu}]
        }
        insert_buffer -load_pins $pins -buffer_cell $port_delay_buffer -location [list $x $y] \
            -buffer_name port_clock_delay -net_name port_clock_delayed
    }
    puts [format "cts: %s port registers at the mean %.3f ns (ss), %d early ones delayed on %d leaves" \
        $clock $mean [llength [concat {*}[dict values $early]]] [dict size $early]]
}
estimate_parasitics -placement
detailed_placement

# Count the port budgets from the tree's mean arrival
# The SDC picks its reference registers only once the tree exists, and
# case analysis on the test pins comes back with it.
read_constraints func
free_test_pins
estimate_parasitics -placement
report_clock_skew
puts [format "cts: before repair, setup WNS %.3f ns (ss), hold WNS %.3f ns (ss) %.3f ns (ff)" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# Repair slew and capacitance with room for the diodes, then setup, then
# hold at both corners
repair_design -slew_margin $tree_slew_margin -cap_margin $tree_cap_margin -max_wire_length $max_wire_length
puts [format "cts: after slew repair, %d slew and %d capacitance misses (ss)" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
repair_timing -setup -setup_margin $early_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize the repair buffers
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: after repair, setup WNS %.3f ns TNS %.3f ns (ss), hold WNS %.3f ns (ss) %.3f ns (ff)" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# Write the database
write_db $flow_dir/4_cts.odb.tmp
file rename -force $flow_dir/4_cts.odb.tmp $flow_dir/4_cts.odb
