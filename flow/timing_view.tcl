# Kangaroo-TNR timing views

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
source flow/setup.tcl
source flow/config_route.tcl
source flow/view_driving_cell.tcl
read_db $flow_dir/6_final.odb
read_spef $flow_dir/6_final_$corner.spef

# Read the mode's constraints on the built tree
# The Liberty is written without the ports' driving cell
# (flow/view_driving_cell.tcl), and the SDC keeps the block's own driving
# cell, so it is written in a session of its own.
set write $::env(VIEW_WRITE)
if {$write eq "liberty"} {
    leave_out_driving_cells timing_view
}
set ::clock_tree_built 1
read_constraints $mode
if {$write eq "liberty"} {
    check_driving_cells_left_out timing_view
}
puts [format "timing_view: %s mode at %s, setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the Liberty of the functional mode
set library_corner [dict get $liberty_corners $corner]
if {$write eq "liberty" && $mode eq "func"} {
    write_timing_model -library_name ${design}_$library_corner -cell_name $design $flow_dir/${design}_$library_corner.lib
    puts "timing_view: ${design}_$library_corner.lib written"
}

# Write the mode's constraints as read on this layout
if {$write eq "sdc" && $corner eq "slow"} {
    write_sdc -no_timestamp $flow_dir/6_final_$mode.sdc
    puts "timing_view: 6_final_$mode.sdc written"
}
