# Kangaroo-TNR typical-corner views

# Load the typical corner alone
# The flow's own sessions load the slow and fast corners together, so this
# corner gets a session of its own, as every timing view does.
source flow/config.tcl
source flow/config_late.tcl
source flow/config_route.tcl
source flow/view_driving_cell.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners typical
read_liberty -corner typical $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner typical $sram_lib
read_db $flow_dir/6_final.odb

# Extract with the kit's nominal rules
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.nom.calibre
write_spef $flow_dir/6_final_typical.spef.tmp
file rename -force $flow_dir/6_final_typical.spef.tmp $flow_dir/6_final_typical.spef

# Read the extraction back before timing
# extract_parasitics alone leaves the wires unannotated: the tt view of
# route-11 had no wire load at all, and clock-to-output figures below the
# ff view's.
read_spef $flow_dir/6_final_typical.spef

# Write the Liberty of the functional mode on the built tree
# without the ports' driving cell
leave_out_driving_cells typical_view
set ::clock_tree_built 1
source constraints/func.sdc
source constraints/kangaroo_tnr.sdc
check_driving_cells_left_out typical_view
puts [format "typical_view: func mode at typical, setup WNS %.3f ns, hold WNS %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -library_name ${design}_tt_025C_1v80 -cell_name $design $flow_dir/${design}_tt_025C_1v80.lib
puts "typical_view: 6_final_typical.spef and ${design}_tt_025C_1v80.lib written"
