# Kangaroo-TNR timing views

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
source flow/setup.tcl
source flow/config_route.tcl
read_db $flow_dir/6_final.odb
read_spef $flow_dir/6_final_$corner.spef

# Read the mode's constraints on the built tree
# The Liberty is written without the ports' driving cell: write_timing_model
# counts the clock port's driver into every arc, which makes clock-to-output
# longer and hides hold misses at the top that instantiates the block. The
# top drives the ports with its own cells. The SDC keeps the block's own
# driving cell, so it is written in a session of its own.
set write $::env(VIEW_WRITE)
if {$write eq "liberty"} {
    rename set_driving_cell ::view_set_driving_cell
    proc set_driving_cell {args} {
        puts "timing_view: set_driving_cell left out of the Liberty session"
        incr ::driving_cells_left_out
    }
    set ::driving_cells_left_out 0
}
set ::clock_tree_built 1
read_constraints $mode
if {$write eq "liberty" && $::driving_cells_left_out == 0} {
    puts "timing_view: error: no set_driving_cell read, so none was left out"
    exit 1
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
