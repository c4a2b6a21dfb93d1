# Kangaroo-TNR floorplan

source flow/setup.tcl
source flow/scan.tcl

# Read the netlist
read_verilog $flow_dir/1_synth.v
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Make every flop a scan flop before the core is sized
insert_scan_flops $block

# Measure the cells and the SRAMs
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set ring_count [llength $ring_slots]
set fifo_count [expr {[llength $fifo_row] / 2}]
if {[llength $macros] != $ring_count + $fifo_count} {
    error "floorplan: the macro rows hold [expr {$ring_count + $fifo_count}] SRAMs, the netlist [llength $macros]"
}
set sram_master [$db findMaster $sram]
set macro_width [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2" $cell_area $macro_area]

# Size the core against the target utilization
# Taps take one tap cell in every two tap distances of row, and there are
# no rows under the SRAMs and their halos.
set site_master [$db findMaster $tap_cell]
set site_width [expr {[[$site_master getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$site_master getSite] getHeight] / double($dbu)}]
set tap_density [expr {[$site_master getWidth] / double($dbu) / (2.0 * $tap_distance)}]
set rowless [expr {[llength $macros] * ($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo)}]
set width [expr {ceil($core_width / $site_width) * $site_width}]
set sized [expr {($cell_area + $macro_area - $tap_density * $rowless) / ($width * ($target_utilization - $tap_density))}]
set sized [expr {ceil($sized / $row_height) * $row_height}]
set height [expr {round($core_height / $row_height) * $row_height}]
puts [format "floorplan: the target sizes the core %.2f um high, the outline holds it at %.2f um" $sized $height]
set bands [expr {2 * $strip_height + 2 * ($macro_height + 2 * $macro_halo)}]
if {$height < $bands} {
    error [format "floorplan: a core of %.1f um leaves no logic band (strips and macro rows need %.1f um)" $height $bands]
}
puts [format "floorplan: core %.2f x %.2f um, logic band about %.0f um" $width $height [expr {$height - 2 * $strip_height - 2 * $macro_height}]]

# Place the core on the site and row grid
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $width}]
set core_y1 [expr {$margin_y + $height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# Find the SRAM bottom edge nearest a target
# It steps on the met3 pitch of the side pins. Top edges 0.8 to 1.5 um
# above a multiple of 6.9 um routed on this kit, others overflowed.
set side_pitch [expr {[[[$db getTech] findLayer met3] getPitch] / double($dbu)}]
proc aligned_bottom {target} {
    global side_pitch macro_height top_edge_grid top_edge_window
    lassign $top_edge_window low high
    set start [expr {round($target / $side_pitch)}]
    for {set step 0} {$step < 64} {incr step} {
        foreach track [list [expr {$start + $step}] [expr {$start - $step}]] {
            set bottom [expr {$track * $side_pitch}]
            set above [expr {fmod($bottom + $macro_height, $top_edge_grid)}]
            if {$above >= $low && $above <= $high} {
                return $bottom
            }
        }
    }
    error "floorplan: no SRAM position near $target puts its top edge on the routing grid"
}

proc snap_to_site {x} {
    global site_width core_x0
    return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

# Place the ring in the south macro row, write ports toward the south strip
# The row is centred: both end SRAMs have port pins on their outer sides,
# so neither can sit flush with the core edge, and the 52 um left at each
# end still holds tapped rows.
set south_bottom [aligned_bottom [expr {$core_y0 + $strip_height}]]
set ring_width [expr {$ring_count * $macro_width + ($ring_count - 1) * $channel_width}]
set ring_left [expr {$core_x0 + ($width - $ring_width) / 2}]
set placed {}
foreach slot $ring_slots {
    set inst [find_macro $block "u_reorder\[./\]$slot\[./\]u_macro"]
    set x [snap_to_site [expr {$ring_left + [lsearch $ring_slots $slot] * ($macro_width + $channel_width)}]]
    place_macro -macro_name [$inst getName] -location [list $x $south_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
}

# Place the history FIFOs in the north macro row, each write port toward its source
# Mirrored prefetch SRAMs take their writes from the north pins and read
# toward the logic band; write-back SRAMs do the opposite.
set north_bottom [aligned_bottom [expr {$core_y1 - $strip_height - $macro_height}]]
set fifo_width [expr {$fifo_count * $macro_width + ($fifo_count - 1) * $channel_width}]
set fifo_left [expr {$core_x0 + ($width - $fifo_width) / 2}]
set position 0
foreach {fifo orientation} $fifo_row {
    set inst [find_macro $block "$fifo\[./\]u_ram\[./\]u_macro"]
    set x [snap_to_site [expr {$fifo_left + $position * ($macro_width + $channel_width)}]]
    place_macro -macro_name [$inst getName] -location [list $x $north_bottom] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
    incr position
}
if {[llength $placed] != [llength $macros]} {
    error "floorplan: [expr {[llength $macros] - [llength $placed]}] SRAMs have no place in the macro rows"
}
puts [format "floorplan: south macro row at %.2f um, north macro row at %.2f um" $south_bottom $north_bottom]

# Check every macro: inside the core, on the grid, overlapping nothing
set grid [[$db getTech] getManufacturingGrid]
foreach inst $placed {
    set box [$inst getBBox]
    foreach coordinate [list [$box xMin] [$box yMin]] {
        if {$coordinate % $grid != 0} {
            error "floorplan: [$inst getName] is off the manufacturing grid"
        }
    }
    if {[$box xMin] < $core_x0 * $dbu || [$box yMin] < $core_y0 * $dbu || [$box xMax] > $core_x1 * $dbu || [$box yMax] > $core_y1 * $dbu} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $placed {
        if {$other eq $inst} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}
puts "floorplan: [llength $placed] SRAMs placed legally"

# Keep placement out of the channels between SRAMs
# The placer otherwise fills them, and global routing overflows at their
# mouths. Soft blockages still admit repair buffers.
foreach row [list [lrange $placed 0 [expr {$ring_count - 1}]] [lrange $placed $ring_count end]] {
    set boxes [lsort -integer -index 0 [lmap inst $row {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes [expr {$i - 1}]] - y0 x0 y1
        lassign [lindex $boxes $i] x1
        create_blockage -region [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]] -soft
    }
}

# Insert taps, removing rows under the SRAMs and their halos
tapcell -tapcell_master $tap_cell -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# Measure utilization: cells, taps and SRAMs over the core
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization [expr {$used / ($width * $height)}]
puts [format "floorplan: utilization %.2f%% (target %.0f%% +/- %.0f)" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    error "floorplan: utilization off target"
}

# Place the clock pins in the middle of their edges
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
place_pin -pin_name pix_clk -layer $pin_layer_horizontal -location [list 0 [expr {$die_y1 / 2}]] -pin_size {0.3 2.0} -force_to_die_boundary
place_pin -pin_name pclk -layer $pin_layer_vertical -location [list [expr {$die_x1 / 2}] 0] -pin_size {0.3 2.0} -force_to_die_boundary

# Connect supplies
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

# Build the grid: met1 rails, met4 straps down, met5 straps across
# A met4 strap of each supply must fall inside every row between two SRAM
# halos, so the pitch is the channel's row width less one strap.
set strap4_pitch [expr {$channel_width - 2 * $macro_halo - $strap4_width}]
set_voltage_domain -power $power_net -ground $ground_net
define_pdn_grid -name core_grid -voltage_domains Core -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 4}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}
# The core straps stop half a halo from each SRAM, so that they still
# cross the first rail beyond the keep-out.
define_pdn_grid -name sram_grid -macro -cells $sram -voltage_domains Core -halo [expr {$macro_halo / 2}] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen

# Keep the supply pins at the strap ends alone
# pdngen also makes each whole met5 strap a pin, which would let the drop
# analysis feed the grid along its length instead of from the ring.
set die [$block getDieArea]
foreach net_name [list $power_net $ground_net] {
    set west 0
    set east 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getDX] > [$die dx] / 2} {
                odb::dbBox_destroy $box
            } elseif {[$box xMin] == [$die xMin]} {
                incr west
            } elseif {[$box xMax] == [$die xMax]} {
                incr east
            }
        }
    }
    if {$west == 0 || $west != $east} {
        error "floorplan: $net_name has $west pins on the west edge and $east on the east"
    }
    puts "floorplan: $net_name fed at both ends of $west met5 straps"
}

# Check that every supply pin is connected
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "floorplan: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr floating
        }
    }
}
if {$floating > 0} {
    error "floorplan: $floating supply pins are unconnected"
}
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -floorplanning
}
puts "floorplan: every supply pin is connected"

# Write the database
write_db $flow_dir/2_floorplan.odb.tmp
file rename -force $flow_dir/2_floorplan.odb.tmp $flow_dir/2_floorplan.odb
