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

# Measure the span of an SRAM's pins whose names match a pattern
proc pin_span {inst pattern} {
    global dbu
    set low {}
    set high {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        lappend low [$box xMin]
        lappend high [$box xMax]
    }
    if {$low eq ""} {
        error "place: [$inst getName] has no pin matching $pattern"
    }
    return [format "%.2f-%.2f" [expr {[tcl::mathfunc::min {*}$low] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$high] / double($dbu)}]]
}

# Put the pixel input on the west and the merged output on the east, beside the logic band
set south_top [expr {[[[find_macro $block {u_reorder[./]u_slot0[./]u_macro}] getBBox] yMax] / double($dbu)}]
set north_bottom [expr {[[[find_macro $block {u_prefetch_long[./]u_ram[./]u_macro}] getBBox] yMin] / double($dbu)}]
set logic_band [format "%.2f-%.2f" $south_top $north_bottom]
set_io_pin_constraint -pin_names [get_ports {pix_in_* pix_rst_n}] -region left:$logic_band
set_io_pin_constraint -pin_names [get_ports {mrg_out_*}] -region right:$logic_band

# Put each history stream on the north, over the SRAM port that it uses
foreach exposure {long short} {
    set prefetch [find_macro $block "u_prefetch_$exposure\[./\]u_ram\[./\]u_macro"]
    set writeback [find_macro $block "u_writeback_$exposure\[./\]u_ram\[./\]u_macro"]
    set_io_pin_constraint -pin_names [get_ports "hist_in_${exposure}_*"] -region top:[pin_span $prefetch din0*]
    set_io_pin_constraint -pin_names [get_ports "hist_out_${exposure}_*"] -region top:[pin_span $writeback dout1*]
}

# Put the APB around pclk in the middle of the south edge, and scan along the rest
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set apb_span [format "%.2f-%.2f" [expr {$die_width / 3}] [expr {2 * $die_width / 3}]]
set_io_pin_constraint -pin_names [get_ports {apb_* presetn}] -region bottom:$apb_span
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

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
