# Kangaroo-TNR ports and crossings

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# The SRAM's address and mask pins state 0.04 ns, which no cell drives, so
# every net is held to the 0.5 ns that the macro gives its other inputs.
set_max_transition 0.5 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM derates
# The SRAM has a typical view only, so its delays are scaled at every
# corner by the kit's own cell delay ratios with the 5% on top: ss over tt
# at the 95th percentile (2.188) and ff over tt at the 5th (0.448), as
# scripts/kit_delay_ratio.py measures them and holds this file to. Its
# timing checks take the late ratio alone, since an early one would shrink
# them.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 2.30 $sram_cells
set_timing_derate -early -cell_delay 0.42 $sram_cells
set_timing_derate -late -cell_check 2.30 $sram_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pix_edge [at_mean_arrival pix_clk]
set apb_edge [at_mean_arrival pclk]

# Pixel input, west
set pixel_inputs [get_ports {pix_in_*}]
set_input_delay {*}$pix_edge -max 6.0 $pixel_inputs
set_input_delay {*}$pix_edge -min 0.0 $pixel_inputs

# Merged output, east
set merged_outputs [get_ports {mrg_out_*}]
set_output_delay {*}$pix_edge -max 5.3 $merged_outputs
set_output_delay {*}$pix_edge -min 0.0 $merged_outputs

# History streams, north
set history_inputs [get_ports {hist_in_*_valid hist_in_*_data* hist_out_*_ready}]
set history_outputs [get_ports {hist_in_*_ready hist_out_*_valid hist_out_*_data*}]
set_input_delay {*}$pix_edge -max 7.3 $history_inputs
set_input_delay {*}$pix_edge -min 0.0 $history_inputs
set_output_delay {*}$pix_edge -max 7.3 $history_outputs
set_output_delay {*}$pix_edge -min 0.0 $history_outputs

# APB, south
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 16.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 16.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Scan, south
# The tester gets 40% of the chain clock's period on each side of the
# block, 20 ns at the 50 ns shift clock, which leaves the chain's first and
# last flop 10 ns. Chains 0 to 7 shift on pix_clk and chain 8 on pclk.
set pix_scan_budget [expr {0.4 * [get_property [get_clocks pix_clk] period]}]
set apb_scan_budget [expr {0.4 * [get_property [get_clocks pclk] period]}]
set pix_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pix_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pix_edge -max $pix_scan_budget $pix_scan_inputs
set_input_delay {*}$pix_edge -min 0.0 $pix_scan_inputs
set_output_delay {*}$pix_edge -max $pix_scan_budget $pix_scan_outputs
set_output_delay {*}$pix_edge -min 0.0 $pix_scan_outputs
set_input_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[8]}]

# Test controls
# Both modes hold them by case analysis. Where they are free, they count
# from pix_clk, and the crossing bound below covers their pclk loads.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$pix_edge -max $pix_scan_budget $test_controls
set_input_delay {*}$pix_edge -min 0.0 $test_controls

# Resets
# Each reset is asserted asynchronously and released through a two-flop
# synchronizer (or, under scan_mode, straight to the registers), so only
# its spread is bounded: one pix_clk period, and no hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {pix_rst_n presetn}]
set_false_path -hold -from [get_ports {pix_rst_n presetn}]

# Clock domain crossings
# Configuration words are held while the request crosses and the status
# flags are sticky, so each path only has to arrive before its two-flop
# qualifier does. One pix_clk period bounds the skew between a word and its
# qualifier, and a hold check between unrelated clocks means nothing.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks pix_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks pclk]
