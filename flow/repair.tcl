# Kangaroo-TNR post-route repair
#
# Repairs the slew and capacitance misses of the routed database on its own
# extracted parasitics, and routes only the changed nets and their
# neighbourhood again (flow/incremental.tcl), with every other wire kept.
# route-11 left 11 nets over 0.5 ns of slew at ss and 42 more within 10% of
# it, all but one on placement estimates of 0.14 to 0.42 ns (the routed
# wires of the placement's buffers run longer and lower than estimated, and
# antenna diodes hang on them), and one SRAM read output over its
# capacitance limit, none of which global route's estimates showed.
#
# The stage runs three times: 5_3_repair on the detailed route, then
# 5_4_repair and 5_5_repair, each on the result of the pass before with that
# result's own extraction. A net that a pass adds has only wire-load
# estimates in that pass (EST-0027), and repair-7 left one such net, a
# buffer of its own with 190 um of new wire, at 0.678 ns; the next pass reads
# it extracted. REPAIR_FROM and REPAIR_TO name the stages that a pass reads
# and writes, and REPAIR_REACH its route's reach.

source flow/setup.tcl
source flow/config_route.tcl
source flow/routing.tcl
source flow/incremental.tcl
set repair_from [expr {[info exists ::env(REPAIR_FROM)] ? $::env(REPAIR_FROM) : "5_2_route"}]
set repair_to [expr {[info exists ::env(REPAIR_TO)] ? $::env(REPAIR_TO) : "5_3_repair"}]
set tag $repair_to
puts "$tag: repairs $repair_from"
read_db $flow_dir/$repair_from.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Settings
# Slew and capacitance are repaired 10% inside their limits on the routed
# parasitics: the nets that are routed again come out within a few percent
# of their estimate, and 10% takes 53 nets of route-11 where 20% would take
# 179.
set repair_slew_margin 10
set repair_cap_margin 10
# A clock net over the slew limit gets one repeater midway between its
# driver and its loads: repair_design leaves clock nets alone.
set clock_repeater sky130_fd_sc_hd__clkbuf_16
# An SRAM read output whose routed load at ss exceeds this share of its
# limit gets a buffer beside the pin
set sram_output_share 0.75
set sram_output_limit 0.02756
set sram_output_buffer sky130_fd_sc_hd__buf_4
# Buffers too small to drive a repaired net's new wire
set repair_small_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
# Hold margin of the repair of what the clock repeaters change
set repair_hold_margin 0.02
# Sites kept free on each side of a repaired cell when it is legalized
set repair_padding 2
# Cells within this distance (um) of a changed cell have their nets routed
# again with the changed ones, as in the ECO stage. The later passes route
# only the changed nets again (REPAIR_REACH of 0), and the router's clean-up
# rounds take up what lies around a violation: the second pass with a reach
# of 10 um took up 369 nets for 6 changed cells, and three knot_shadow nets
# that it had not changed came back two to three times longer (net28213 from
# 180 um to 562 um behind a buf_2, 0.949 ns at ss in sign-off).
set repair_route_reach [expr {[info exists ::env(REPAIR_REACH)] ? $::env(REPAIR_REACH) : 10.0}]

# Record the routed cells and nets
set before_cells [record_cells $block]
set before_nets [net_pins $block]

# Read the constraints and the routed parasitics of both corners
read_routed_constraints
read_spef -corner slow $flow_dir/${repair_from}_slow.spef
read_spef -corner fast $flow_dir/${repair_from}_fast.spef
proc report_repair_state {when} {
    global report_dir tag
    puts [format "%s: %s, setup WNS %.3f ns (ss), hold WNS %.3f ns (ss) %.3f ns (ff)" $tag $when \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    puts [format "%s: %s, %d slew and %d capacitance misses" $tag $when \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_repair_state "routed"
report_check_types -max_slew -max_capacitance -violators > $report_dir/${repair_to}_before.txt

# Open the global routes for changes
set_routing_resources
remove_fillers
global_route -start_incremental

# A name for a new cell and its output net that no earlier pass has taken
proc fresh_name {block base} {
    for {set index 0} {1} {incr index} {
        set name ${base}_$index
        if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} {
            return $name
        }
    }
}

# Give each clock net over the slew limit a repeater midway to its loads
# The slowest clock pins of route-11 are the pclk root's input, 689 um from
# the port buffer, and the reorder write gate's output, 518 um from its
# tree's root buffer; the gate is at its largest size already.
set repeater_master [$db findMaster $clock_repeater]
set repeaters 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend loads $iterm
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$worst <= 0.5 || [llength $loads] == 0} {
        continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] lx ly
        set x [expr {$x + $lx / double([llength $loads])}]
        set y [expr {$y + $ly / double([llength $loads])}]
    }
    set name [fresh_name $block clock_repeat]
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set repeater_net [odb::dbNet_create $block ${name}_net]
    $repeater_net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $repeater_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $repeater_net
    $repeater setLocation [expr {round(($dx + $x) / 2)}] [expr {round(($dy + $y) / 2)}]
    $repeater setPlacementStatus PLACED
    incr repeaters
    puts [format "%s: %s repeats %s (%.3f ns at ss) for %d loads, %.0f um from its driver" $tag $name [$net getName] $worst \
        [llength $loads] [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]]
}
puts "$tag: $repeaters clock nets repeated"

# Give each SRAM read output that carries most of its load limit a buffer at the pin
# The SRAM's Liberty gives the limit on its bus, which this flow's timer
# does not apply to the bits: repair-6 saw no capacitance miss, where
# sign-off found u_reorder.u_slot2's dout1[2] at 29.2 fF against 27.56 fF,
# and this flow's extraction gave it 29.0 to 29.2 fF.
set sram_buffer_master [$db findMaster $sram_output_buffer]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set limit $sram_output_limit
        sta::redirect_string_begin
        report_net -digits 5 -corner slow [get_full_name [get_nets -of_objects $pin]]
        set report [sta::redirect_string_end]
        if {![regexp {Total capacitance:\s*([0-9.]+)(-([0-9.]+))?} $report -> low - high]} {
            error "$tag: no capacitance reported for [get_full_name $pin]"
        }
        set load [expr {$high eq "" ? $low : $high}]
        if {$load <= $sram_output_share * $limit} {
            continue
        }
        set name [fresh_name $block sram_output_buffer]
        set buffer [odb::dbInst_create $block $sram_buffer_master $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        foreach load_iterm [$net getITerms] {
            if {[$load_iterm isInputSignal]} {
                $load_iterm disconnect
                $load_iterm connect $buffer_net
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        set box [$iterm getBBox]
        set macro [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edges [list [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - 4 * $dbu}]] \
            [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $dbu}]] \
            [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - 4 * $dbu}] $y] \
            [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $dbu}] $y]]
        set core [$block getCoreArea]
        set edges [lmap edge $edges {
            lassign $edge distance x y
            expr {$x >= [$core xMin] && $x < [$core xMax] && $y >= [$core yMin] && $y < [$core yMax] ? $edge : [continue]}
        }]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr sram_buffers
        puts [format "%s: %s buffers %s, %.1f fF at ss against %.2f fF" $tag $name [get_full_name $pin] [expr {$load * 1e3}] [expr {$limit * 1e3}]]
    }
}
puts "$tag: $sram_buffers SRAM read outputs buffered"

# Repair slew and capacitance on the routed parasitics
# A net that repair changes has no parasitics of its own from here on, and
# repair takes wire-load models for it (EST-0027): repair-6 drove 200 um
# of new wire with a clkbuf_1 (2.5 ns of slew at ss). The small buffers are
# kept out, since estimates next to the extracted parasitics stop repair
# with EST-0104.
set_dont_use [get_lib_cells [lmap name $repair_small_buffers {string cat */ $name}]]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Mend any hold miss that a clock repeater opens
# Only endpoints under repair_hold_margin are taken, so that the routed
# endpoints between it and the flow's own hold margin stay as they are.
repair_timing -hold -hold_margin $repair_hold_margin

# Legalize the new and resized cells, every other cell locked
set changed_cells [changed_cells $block $before_cells]
legalize_cells $block $changed_cells $repair_padding $tag
report_repair_state "repaired, before routing"

# Route the changed nets and their neighbourhood again, then repair their antennas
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
set around [region_nets $block $region $repair_route_reach]
puts "$tag: [llength $region] cells changed, [llength $changed] nets changed, [llength $around] nets within $repair_route_reach um of them"
# A pass that changed nothing leaves the routes as they are
set rerouted {}
if {[llength $changed] > 0 || [llength $region] > 0} {
    set rerouted [reroute $block [lsort -unique [concat $changed $around]] $tag]
}
set antenna_nets [check_antennas -report_file $report_dir/${tag}_antennas.txt]

# Fill the rows again and connect the supplies
if {[llength $changed_cells] > 0} {
    set_placement_padding -instances [get_cells [lmap inst $changed_cells {$inst getName}]] -left 0 -right 0
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count what the router left
set markers [router_markers $report_dir/${tag}_route_drc.rpt]
puts "$tag: [llength $rerouted] nets routed again, $markers router violations, $antenna_nets nets with antenna violations"
if {$markers > 0} {
    puts "$tag: WARNING, $markers router violations are left in the database; sign-off's DRC judges them"
}

# Write the database
# This session writes no parasitics: extraction drops the router's patches
# from every wire that is written after it.
write_db $flow_dir/$repair_to.odb.tmp
file rename -force $flow_dir/$repair_to.odb.tmp $flow_dir/$repair_to.odb
puts "$tag: $repair_to.odb written"
