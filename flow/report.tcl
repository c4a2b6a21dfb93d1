# Kangaroo-TNR stage report

source flow/setup.tcl
set stage $::env(STAGE)
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints func
set_wire_estimates
estimate_parasitics -placement

# Timing in functional mode at the slow corner
set summary [open $report_dir/${stage}_summary.txt.tmp w]
puts $summary "$stage: functional mode, placement parasitics"
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns (ss_100C_1v60)" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS %.3f ns (ss_100C_1v60), %.3f ns (ff_n40C_1v95), before the clock tree" [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end > $report_dir/${stage}_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -format full_clock_expanded > $report_dir/${stage}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt

# Area and utilization
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary [format "core %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cells %d, %.0f um2; taps %.0f um2; SRAMs %.0f um2" $cells $cell_area $tap_area $macro_area]
puts $summary [format "utilization %.2f%% (cells, taps and SRAMs over the core)" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Congestion estimate from global routing
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
tee -file $report_dir/${stage}_global_route.txt \
    [list global_route -allow_congestion -verbose -congestion_report_file $report_dir/${stage}_congestion.rpt]
set route_log [open $report_dir/${stage}_global_route.txt]
set final 0
set totals ""
foreach line [split [read $route_log] \n] {
    if {[string match "*Final congestion report*" $line]} {
        set final 1
    }
    if {$final && [regexp {^\s*Total\s} $line]} {
        set totals [string trim $line]
    }
}
close $route_log
if {$totals eq ""} {
    error "report: global routing gave no congestion table"
}
puts $summary "global route (resource, demand, usage, max H / max V overflow, total overflow):"
puts $summary "  $totals"
close $summary
file rename -force $report_dir/${stage}_summary.txt.tmp $report_dir/${stage}_summary.txt
puts [read [open $report_dir/${stage}_summary.txt]]
