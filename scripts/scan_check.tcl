# Scan chain trace

source flow/config.tcl
set scan_input $::env(SCAN_INPUT)
set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir
set chain_file $scan_dir/chains.txt
file delete -force $chain_file

# Read the database, or a netlist over the kit's views
if {![file exists $scan_input]} {
    puts "scan: $scan_input is missing"
    exit 1
}
if {[file extension $scan_input] eq ".odb"} {
    read_db $scan_input
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_verilog $scan_input
    link_design $design
}
set block [ord::get_db_block]
puts "scan: read $scan_input, [llength [$block getInsts]] instances"

# Write the netlist for simulation, without cells that have no signal pins
if {[file extension $scan_input] eq ".odb"} {
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[lsearch -exact $physical [$master getName]] >= 0} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $scan_dir/$design.v
    puts "scan: wrote $scan_dir/$design.v without [join $physical {, }]"
}

# Clock port that reaches a pin through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "none"
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set next [[$inst findITerm $pin] getNet]
                break
            }
        }
        set net $next
    }
    return "none"
}

# SCD pins and output ports that a net reaches through buffers
proc shift_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found port [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found flop $inst
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# Count the scan flops of each clock
set scan_flops {}
set domain_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops $inst 0
        dict incr domain_flops [clock_port [$inst findITerm CLK]]
    }
}
dict for {clock count} $domain_flops {
    puts "scan: $count scan flops on $clock"
}

# Planned clock of each chain
set planned_clocks {}
dict for {clock count} $scan_chains {
    for {set i 0} {$i < $count} {incr i} {
        lappend planned_clocks $clock
    }
}

# Trace each chain from scan_in to scan_out
# A fault is written as one word for the bench and explained here.
set lines {}
set faults 0
set chained {}
for {set chain 0} {$chain < [llength $planned_clocks]} {incr chain} {
    set planned [lindex $planned_clocks $chain]
    set length 0
    set fault none
    set detail ""
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
        set fault no_port
        set detail "scan_in\[$chain\] or scan_out\[$chain\] is missing"
        set net "NULL"
    } else {
        set net [$scan_in getNet]
    }
    set last ""
    while {$fault eq "none"} {
        set flops {}
        set ports {}
        foreach {kind object} [shift_loads $net] {
            if {$kind eq "flop"} {
                lappend flops $object
            } else {
                lappend ports $object
            }
        }
        if {[llength $flops] > 1} {
            set fault branch
            set detail "the chain branches to [llength $flops] flops after $length"
        } elseif {[llength $flops] == 1} {
            set next [lindex $flops 0]
            if {![dict exists $scan_flops $next] || [dict get $scan_flops $next]} {
                set fault loop
                set detail "[$next getName] is reached a second time after $length flops"
                continue
            }
            dict set scan_flops $next 1
            incr length
            set clock [clock_port [$next findITerm CLK]]
            if {$clock ne $planned} {
                set fault clock
                set detail "[$next getName] is clocked from $clock, not $planned"
            }
            set net [[$next findITerm Q] getNet]
            set last [$next getName]
        } elseif {"scan_out\[$chain\]" in $ports} {
            break
        } elseif {[llength $ports] > 0} {
            set fault crossing
            set detail "the chain ends at [join $ports {, }] after $length flops"
        } else {
            set fault open
            set detail "the chain ends after $length flops, at [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]"
        }
    }

    # Check that the written netlist cannot join another driver to scan_out
    # A net that only shares the port's name is written as that port bit.
    if {$fault eq "none"} {
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set namesake [$block findNet "scan_out\[$chain\]"]
        set drivers 0
        foreach iterm [[$scan_out getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            }
        }
        if {$namesake ne "NULL" && $namesake ne [$scan_out getNet]} {
            set fault namesake
            set driver [$namesake getFirstOutput]
            set detail "a net named scan_out\[$chain\] apart from the port's own\
                ([expr {$driver eq "NULL" ? "undriven" : "driven by [[$driver getInst] getName]"}]) joins the port in the netlist"
        } elseif {$drivers != 1} {
            set fault drivers
            set detail "scan_out\[$chain\] has $drivers drivers"
        }
    }

    dict lappend chained $planned $length
    puts "scan: chain $chain on $planned, $length flops"
    if {$fault ne "none"} {
        puts "scan: chain $chain fault: $detail"
        incr faults
    }
    lappend lines "$chain $length $fault"
}

# Every scan flop must sit on one chain of its clock
dict for {clock count} $domain_flops {
    set on_chains 0
    if {[dict exists $chained $clock]} {
        set on_chains [tcl::mathop::+ {*}[dict get $chained $clock]]
    }
    if {$on_chains != $count} {
        puts "scan: $clock has $count scan flops, and its chains hold $on_chains"
        incr faults
    }
}
set unchained 0
dict for {inst on_chain} $scan_flops {
    if {!$on_chain} {
        incr unchained
    }
}
if {$unchained > 0} {
    puts "scan: $unchained scan flops are on no chain"
}

# Hand the chains to the bench
set file [open $chain_file w]
foreach line $lines {
    puts $file $line
}
puts $file "faults $faults"
close $file
puts "scan: wrote $chain_file, trace faults: $faults"
