# Kangaroo-TNR placement

source flow/setup.tcl
source flow/scan.tcl
read_db $flow_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the functional constraints
read_constraints func
set_wire_estimates

# Keep the cells that synthesis avoids out of repair too
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]

# Free the test pins
# The flow repairs shift and reset-bypass paths too; the sign-off modes
# hold these pins by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Fail on an unconstrained endpoint
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "place: the constraints leave endpoints or registers untimed"
}

# Place the cells without the pins
global_placement -skip_io -density $place_density

# Stitch the scan chains by location
stitch_scan_chains $block $scan_chains

# Give each constant its own tie cell next to its load
repair_tie_fanout $tie_cell/LO
repair_tie_fanout $tie_cell/HI

# Place the signal pins at the released pin order
# doc/pin_order.txt gives each pin's edge, layer and centre. The shapes are
# those of the pin placer that first made the order, 0.14 x 0.485 um on met2
# and 0.8 x 0.3 um on met3, flush with the die's edge, so that the final
# layout gives the same file back. The clock pins are placed by the
# floorplan already.
set pin_sizes {met2 {140 485} met3 {800 300}}
set die [$block getDieArea]
set order_file [open $released_pin_order]
set released {}
while {[gets $order_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 7} {
        error "place: unparsed line in $released_pin_order: $line"
    }
    lassign $line edge position name direction layer x y
    if {$direction in {power ground}} {
        continue
    }
    if {![dict exists $pin_sizes $layer] || $edge ni {north east south west}} {
        error "place: $name is on $layer at the $edge edge in $released_pin_order, which has no pin shape here"
    }
    if {[dict exists $released $name]} {
        error "place: $name is listed twice in $released_pin_order"
    }
    dict set released $name [list $edge $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $order_file
set placed_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $released $name]} {
        error "place: $name has no line in $released_pin_order"
    }
    lassign [dict get $released $name] edge layer x y
    dict unset released $name
    if {[llength [$bterm getBPins]] > 0} {
        continue
    }
    lassign [dict get $pin_sizes $layer] width height
    switch $edge {
        north {set box [list [expr {$x - $width / 2}] [expr {[$die yMax] - $height}] [expr {$x + $width / 2}] [$die yMax]]}
        south {set box [list [expr {$x - $width / 2}] [$die yMin] [expr {$x + $width / 2}] [expr {[$die yMin] + $height}]]}
        east {set box [list [expr {[$die xMax] - $width}] [expr {$y - $height / 2}] [$die xMax] [expr {$y + $height / 2}]]}
        west {set box [list [$die xMin] [expr {$y - $height / 2}] [expr {[$die xMin] + $width}] [expr {$y + $height / 2}]]}
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
    $bpin setPlacementStatus PLACED
    incr placed_pins
}
if {[dict size $released] > 0} {
    error "place: $released_pin_order lists pins that the netlist lacks: [dict keys $released]"
}
puts "place: $placed_pins pins placed at $released_pin_order"

# Buffer the ports and build trees for the nets of thousands of loads
# Timing-driven placement estimates every net many times, and on scan_en
# or a reset tree each estimate takes minutes until the net is split.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -pre_placement

# Place for timing and routability
# The ring's first group of flops and its write path share the 119 um
# south strip with the SRAM write buses and the APB, where timing-driven
# placement alone left 53 global-route overflows (place-14). Routability
# mode spreads the cells of overflowing tiles.
global_placement -timing_driven -routability_driven -density $place_density

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup
repair_timing -setup

# Legalize
# A tie cell abutting some cells breaks npc.2, so it keeps a site clear on
# each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring

# Repair the slews that legalizing opened, and legalize again
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Write the database
write_db $flow_dir/3_place.odb.tmp
file rename -force $flow_dir/3_place.odb.tmp $flow_dir/3_place.odb
