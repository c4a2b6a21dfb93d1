# Kangaroo-TNR flow settings

# Run
# The thread count is pinned, so that a run repeats exactly.
set design kangaroo_tnr
set threads 8
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# Kit
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $flow_dir/macros/$sram.lef
set sram_lib $flow_dir/macros/${sram}_TT_1p8V_25C.lib
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1

# Cells kept out of synthesis and repair
# The enable flops would become sedfxtp in scan, which costs 0.39 ns on
# every path through them; a mux in front of a plain flop is faster.
# a222oi_1, the only size of its cell, rises slower than 0.5 ns at ss into
# the SRAM write data even across 30 um: eleven of them broke the slew limit
# on route-10 (signoff-6), and neither sizing nor buffering repairs them.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
    sky130_fd_sc_hd__a222oi_1
}

# Synthesis
set synth_period_ps 13333

# Scan
# Chain 8 is the pclk chain; chains 0 to 7 run on pix_clk.
set scan_chains {pix_clk 8 pclk 1}

# Pins
# The signal pins keep the released order and positions, so that the
# integration notes and the chip's routing stay true for a new netlist.
set released_pin_order doc/pin_order.txt

# Floorplan
set core_width 3760.0
set target_utilization 0.46
# The core height is held at the released outline, which the first
# synthesis sized for the target. A larger netlist raises the utilization,
# which must stay within the tolerance.
set core_height 1710.88
set utilization_tolerance 0.01
set strip_height 120.0
set channel_width 60.0
set top_edge_grid 6.9
set top_edge_window {0.8 1.5}

# Room between core and die for the pin stubs and the met5 strap ends
set die_margin 10.0

# Keep-out round each SRAM, for its rows of pins to fan out
set macro_halo 10.0

# Taps every 28 um in a row, alternate rows offset, which keeps every cell
# within the kit's 15 um of a tap
set tap_distance 14.0
set ring_slots {u_slot0 u_slot1 u_slot2 u_slot3 u_slot4}
set fifo_row {
    u_prefetch_long MX
    u_writeback_long R0
    u_prefetch_short MX
    u_writeback_short R0
}

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap4_width 1.6

# Fed from both ends, a 3.2 um met5 pair every 60 um drops about 8 mV over
# the 1.9 mm to the middle at 100 mW, against 54 mV allowed.
set strap5_width 3.2
set strap5_pitch 60.0

# Placement
# Repair and the clock tree add 7 to 10 points of local density, and rows
# much above 68% did not route on this kit.
set place_density 0.55

# Routing layers
# The placement report and check read them too.
set min_routing_layer met1
set max_routing_layer met5
set clock_min_layer met3

# Capacity kept back for global routing: met1 loses most to rails and cell
# pins, met2 to pin access; met4 and met5 lose theirs to the power straps,
# which the router already sees.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.0 met5 0.0}
