# Stage database and parasitics

# Read a stage's database and functional constraints
# Parasitics are the stage's extracted ones at both corners where they
# exist, and placement estimates otherwise.
proc read_stage {stage} {
    global flow_dir
    read_db $flow_dir/$stage.odb
    read_constraints func
    set spef_files {}
    foreach corner {slow fast} {
        set spef $flow_dir/${stage}_$corner.spef
        if {[file exists $spef]} {
            dict set spef_files $corner $spef
        }
    }
    if {[dict size $spef_files] < 2} {
        set_wire_estimates
        estimate_parasitics -placement
        return "placement estimates"
    }
    dict for {corner spef} $spef_files {
        puts "read_stage: reading $spef"
        read_spef -corner $corner $spef
    }
    return extracted
}
