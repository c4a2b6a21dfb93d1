# Motion loop timing report

source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database $flow_dir/$stage.odb
if {![file exists $database]} {
    puts "loop_report: FAIL $database is missing"
    exit 1
}

# Load the layout, with the tree propagated once it is built
source scripts/read_stage.tcl
set ::clock_tree_built [expr {$stage ne "3_place"}]
set parasitics [read_stage $stage]

# Report the worst path of each loop at ss
# The loop closes from the state register through both table selects back
# to the state registers, in one clock.
set report $report_dir/${stage}_loops.txt
set summary [open $report w]
puts $summary "$stage: motion loops, functional mode, ss_100C_1v60, $parasitics"
close $summary
foreach filter {u_filter_long u_filter_short} {
    set loop $filter.u_motion_loop
    set states [get_cells -quiet "$loop.motion0* $loop.motion1*"]
    if {[llength $states] == 0} {
        puts "loop_report: FAIL no state registers under $loop"
        exit 1
    }
    set paths [find_timing_paths -from $states -to $states -path_delay max -corner slow -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "loop_report: FAIL no timed path closes $loop"
        exit 1
    }
    puts [format "loop_report: %s worst loop path slack %.3f ns (ss)" $loop [get_property [lindex $paths 0] slack]]
    report_checks -from $states -to $states -path_delay max -corner slow \
        -fields {capacitance slew fanout} -digits 3 -format full_clock_expanded >> $report
}
puts "loop_report: paths in $report"
