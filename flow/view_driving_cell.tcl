# Kangaroo-TNR Liberty sessions without a driving cell

# Leave out every set_driving_cell that the constraints make
# write_timing_model counts the clock port's driver into every arc, which
# makes clock-to-output longer and hides hold misses at the top that
# instantiates the block. The top drives the ports with its own cells.
proc leave_out_driving_cells {tag} {
    rename set_driving_cell ::view_set_driving_cell
    proc set_driving_cell {args} [string map [list TAG $tag] {
        puts "TAG: set_driving_cell left out of the Liberty session"
        incr ::driving_cells_left_out
    }]
    set ::driving_cells_left_out 0
}

# Stop a session whose constraints had no driving cell to leave out
proc check_driving_cells_left_out {tag} {
    if {$::driving_cells_left_out == 0} {
        puts "$tag: error: no set_driving_cell read, so none was left out"
        exit 1
    }
}
