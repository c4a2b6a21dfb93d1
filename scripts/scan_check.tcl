# Scan chain trace

source flow/config.tcl
source scripts/scan_chains.tcl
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

# Count the scan flops of each clock
set scan_flop_count 0
set domain_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flop_count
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

# Fault a flop clocked from another port than its chain's
proc planned_clock {planned flop} {
    set clock [clock_port [$flop findITerm CLK]]
    if {$clock ne $planned} {
        return [list clock "[$flop getName] is clocked from $clock, not $planned"]
    }
    return {}
}

# Trace each chain from scan_in to scan_out
# A fault is written as one word for the bench and explained here.
set lines {}
set faults 0
set chained {}
set on_chain {}
for {set chain 0} {$chain < [llength $planned_clocks]} {incr chain} {
    set planned [lindex $planned_clocks $chain]
    set trace [trace_chain $block $chain on_chain [list planned_clock $planned]]
    set length [llength [dict get $trace flops]]
    set fault [dict get $trace fault]
    set detail [dict get $trace detail]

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
set unchained [expr {$scan_flop_count - [dict size $on_chain]}]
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
