# Kangaroo-TNR session setup

source flow/config.tcl
set_thread_count $threads
set report_dir $flow_dir/reports
file mkdir $report_dir

# Read the technology, cells and SRAM
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Load both sign-off corners, with the SRAM's typical view in each
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib

# Find the SRAM whose instance name matches a pattern
proc find_macro {block pattern} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" [$inst getName]]} {
            return $inst
        }
    }
    error "no SRAM instance matches $pattern"
}

# Estimate wires with the kit's layer values, on the layers that carry them
proc set_wire_estimates {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met4 met5}
}

# Source a mode's constraints and fail on any name that matches nothing
# Each pattern of a query is looked up on its own, since a list with one
# good pattern would hide a bad one.
proc read_constraints {mode} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::checked_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::checked_QUERY {*}$args]
            set patterns [lindex $args end]
            if {[llength $args] > 0 && ![string match -* $patterns] && "-of_objects" ni $args} {
                foreach pattern $patterns {
                    if {[llength [::checked_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]] == 0} {
                        puts "constraints: QUERY $pattern matches nothing"
                        incr ::constraint_misses
                    }
                }
            } elseif {[llength $found] == 0} {
                puts "constraints: QUERY $args matches nothing"
                incr ::constraint_misses
            }
            return $found
        }]
    }
    set ::constraint_misses 0
    set failed [catch {
        source constraints/$mode.sdc
        source constraints/kangaroo_tnr.sdc
    } message]
    foreach query $queries {
        rename $query {}
        rename ::checked_$query $query
    }
    if {$failed} {
        error "constraints: $message"
    }
    if {$::constraint_misses > 0} {
        error "constraints: $::constraint_misses patterns in the $mode constraints match nothing"
    }
    puts "constraints: $mode mode read"
}
