# Unit placement

source flow/setup.tcl

# Read the database
set database [expr {[info exists ::env(UNIT_DATABASE)] ? $::env(UNIT_DATABASE) : "$flow_dir/6_final.odb"}]
if {![file exists $database]} {
    puts "unit_placement: FAIL $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Collect the cell centres of each unit
# Fill, taps, antenna diodes and the SRAMs belong to no unit, and nor do
# the buffers that the flow adds at the top.
set units {u_input u_reorder u_filter_long u_filter_short u_merge u_apb u_config}
set centres {}
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $units || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend centres $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Print the cells and the 10th, 50th and 90th percentile of x of each unit
proc percentile {values fraction} {
    set index [expr {int(round($fraction * ([llength $values] - 1)))}]
    return [lindex $values $index]
}
puts "unit_placement: $database"
foreach unit $units {
    if {![dict exists $centres $unit]} {
        puts "unit_placement: FAIL $unit has no cells"
        exit 1
    }
    set xs [lsort -real [dict get $centres $unit]]
    puts [format "unit_placement: %-16s %6d cells  x p10 %6.0f  p50 %6.0f  p90 %6.0f um" $unit [llength $xs] \
        [percentile $xs 0.1] [percentile $xs 0.5] [percentile $xs 0.9]]
}
