# Kangaroo-TNR session setup

source flow/config.tcl
source flow/config_late.tcl
set_thread_count $threads
set report_dir $flow_dir/reports
file mkdir $report_dir

# Read the technology, cells and SRAM
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Load both sign-off corners, with the SRAM's typical view in each
# A timing view is written with its own corner alone, because with both
# loaded the fast view would take the slow clock-to-output.
set corner_libs [list slow $slow_lib fast $fast_lib]
if {[info exists ::env(VIEW_CORNER)]} {
    set corner_libs [dict filter $corner_libs key $::env(VIEW_CORNER)]
}
define_corners {*}[dict keys $corner_libs]
dict for {corner lib} $corner_libs {
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $sram_lib
}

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

# Free the test pins for repair after placement
# Shift and capture paths are then repaired together. Both sign-off modes
# hold these pins by case analysis, so their own paths are left untimed:
# scan_en alone reaches every flop and would be repaired for nothing.
proc free_test_pins {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    set_false_path -from [get_ports {scan_en scan_mode}]
}

# Latency of the rising clock edge at a pin, midway between early and late,
# in ns for each corner
proc clock_latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name] && $name eq $clock} {
                dict lappend times $corner [$path arrival]
            }
        }
        $paths finish
    }
    return [dict map {corner values} $times {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 * 1e9}
    }]
}

# Clock pins of the registers at the budgeted ports, from the paths that
# start or end there
proc port_registers {} {
    set found {}
    set inputs [get_ports {pix_in_* hist_in_*_valid hist_in_*_data* hist_out_*_ready apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set clock_pin [get_pins -quiet [get_full_name [[get_property $path_end endpoint] instance]]/CLK]
        if {$clock_pin ne ""} {
            dict set found [get_full_name $clock_pin] 1
        }
    }
    set outputs [get_ports {mrg_out_* hist_in_*_ready hist_out_*_valid hist_out_*_data* apb_prdata* apb_pready apb_pslverr}]
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set found [get_full_name [get_property $path_end startpoint]] 1
    }
    return [dict keys $found]
}
