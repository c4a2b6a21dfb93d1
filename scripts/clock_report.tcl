# Clock tree report

source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database $flow_dir/$stage.odb
if {![file exists $database]} {
    puts "clock_report: FAIL $database is missing"
    exit 1
}

# Read the limits from the command line, as name=ns pairs
# Without one, a port register may lie 3% of the period or 500 ps from
# its clock's mean, whichever is larger, the specification's bound for a
# block with macros. An SRAM clock pin may lie from the registers around
# it by the write hold budget of the plan's SRAM timing section, 0.50 ns
# at ss and 0.165 ns at ff.
set macro_bounds {slow 0.50 fast 0.165}
set limits {}
if {[info exists ::env(CLOCK_LIMITS)]} {
    foreach pair $::env(CLOCK_LIMITS) {
        if {![regexp {^(skew|insertion|port_offset|macro_offset)=([0-9.]+)$} $pair -> name value]} {
            puts "clock_report: FAIL unknown limit '$pair' (skew, insertion, port_offset or macro_offset, in ns)"
            exit 1
        }
        dict set limits $name $value
    }
}

# Load the layout with the tree propagated
# An SRAM clock pin is compared with the registers within
# sram_neighbourhood microns of it, which its read and write paths reach.
source scripts/read_stage.tcl
set ::clock_tree_built 1
set parasitics [read_stage $stage]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts "clock_report: $stage, $parasitics"

# Collect the clock pins of the registers and the SRAMs, clock gates left out
sta::worst_slack_cmd max
set sinks {}
set macro_pins {}
set places {}
set sram_cells [get_cells -quiet -filter "ref_name == $sram" *]
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $sram_cells -filter "direction == input"]] {
    set cell [[[$pin instance] cell] name]
    if {[string match *dlclkp* $cell]} {
        continue
    }
    foreach clock {pix_clk pclk} {
        set latency [clock_latency $pin $clock]
        if {[dict size $latency] == 0} {
            continue
        }
        if {$cell eq $sram} {
            dict set macro_pins $clock [get_full_name $pin] $latency
            set box [[sta::sta_to_db_pin $pin] getBBox]
        } else {
            dict set sinks $clock [get_full_name $pin] $latency
            set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        }
        dict set places [get_full_name $pin] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Find the registers at the ports
set port_registers {}
foreach pin [port_registers] {
    dict set port_registers $pin 1
}
puts "clock_report: [dict size $port_registers] registers at the ports"

# Figures for each clock and corner
set failures 0
set report [open $report_dir/${stage}_clocks.txt w]
set header [format "%-8s %-6s %6s %9s %9s %9s %7s %8s %8s" clock corner sinks min_ns mean_ns max_ns skew port_off sram_off]
puts $header
puts $report "$stage: clock arrival at the registers (ns), $parasitics"
puts $report $header
foreach clock {pix_clk pclk} {
    if {![dict exists $sinks $clock]} {
        puts "clock_report: FAIL $clock reaches no register through a propagated tree"
        incr failures
        continue
    }
    set period [get_property [get_clocks $clock] period]
    set bound [expr {max(0.03 * $period, 0.5)}]
    foreach corner {slow fast} {
        set clock_limits [dict merge [list port_offset $bound macro_offset [dict get $macro_bounds $corner]] $limits]
        set values {}
        set ports {}
        dict for {pin latency} [dict get $sinks $clock] {
            if {![dict exists $latency $corner]} {
                continue
            }
            lappend values [dict get $latency $corner]
            if {[dict exists $port_registers $pin]} {
                lappend ports [dict get $latency $corner]
            }
        }
        set count [llength $values]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
        set figures [dict create skew [expr {$high - $low}] insertion $high port_offset 0.0 macro_offset 0.0]
        foreach value $ports {
            dict set figures port_offset [expr {max([dict get $figures port_offset], abs($value - $mean))}]
        }
        set worst_macro ""
        if {[dict exists $macro_pins $clock]} {
            dict for {pin latency} [dict get $macro_pins $clock] {
                lassign [dict get $places $pin] x y
                set around {}
                dict for {register register_latency} [dict get $sinks $clock] {
                    lassign [dict get $places $register] rx ry
                    if {abs($rx - $x) + abs($ry - $y) <= $sram_neighbourhood * $dbu} {
                        lappend around [dict get $register_latency $corner]
                    }
                }
                set local [expr {[llength $around] > 0 ? [tcl::mathop::+ {*}$around] / double([llength $around]) : $mean}]
                set offset [expr {[dict get $latency $corner] - $local}]
                if {abs($offset) >= [dict get $figures macro_offset]} {
                    dict set figures macro_offset [expr {abs($offset)}]
                    set worst_macro [format "%s %+.3f ns against %d registers within %.0f um" $pin $offset [llength $around] $sram_neighbourhood]
                }
            }
        }
        set line [format "%-8s %-6s %6d %9.3f %9.3f %9.3f %7.3f %8.3f %8.3f" $clock $corner $count $low $mean $high \
            [dict get $figures skew] [dict get $figures port_offset] [dict get $figures macro_offset]]
        puts $line
        puts $report $line
        if {$worst_macro ne ""} {
            puts $report "  SRAM clock pin furthest from its registers: $worst_macro"
        }

        # Judge each figure against its limit
        dict for {name limit} $clock_limits {
            set value [dict get $figures $name]
            if {$value > $limit} {
                set verdict [format "clock_report: FAIL %s %s %s %.3f ns, limit %.3f ns" $clock $corner $name $value $limit]
                puts $verdict
                puts $report $verdict
                incr failures
            }
        }
    }
}
close $report
if {$failures > 0} {
    puts "clock_report: $failures figures over their limits"
    exit 1
}
puts "clock_report: every figure within its limit"
