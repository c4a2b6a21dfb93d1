# Scan chain tracer

# Clock port that reaches a pin through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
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
    return none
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

# Follow one chain from scan_in to scan_out
# The result is a dict of the chain's flops in shift order, a fault (none,
# no_port, branch, loop, crossing, open, or one that flop_check returns) and
# its detail. flop_check is called with each new flop and returns nothing or
# {fault detail}; the trace stops after the first flop that it faults. Every
# flop traced is added to the dict named by on_chain_name, and a flop found
# there already is a loop.
proc trace_chain {block chain on_chain_name {flop_check ""}} {
    upvar 1 $on_chain_name on_chain
    set flops {}
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
        return [dict create flops {} fault no_port detail "scan_in\[$chain\] or scan_out\[$chain\] is missing"]
    }

    set net [$scan_in getNet]
    while {1} {
        set next {}
        set ports {}
        foreach {kind object} [shift_loads $net] {
            if {$kind eq "flop"} {
                lappend next $object
            } else {
                lappend ports $object
            }
        }
        set length [llength $flops]

        if {[llength $next] > 1} {
            set fault [list branch "the chain branches to [llength $next] flops after $length"]
        } elseif {[llength $next] == 1} {
            set flop [lindex $next 0]
            if {[dict exists $on_chain $flop]} {
                set fault [list loop "[$flop getName] is reached a second time after $length flops"]
            } else {
                dict set on_chain $flop 1
                lappend flops $flop
                set net [[$flop findITerm Q] getNet]
                set fault [expr {$flop_check eq "" ? "" : [{*}$flop_check $flop]}]
                if {$fault eq ""} {
                    continue
                }
            }
        } elseif {"scan_out\[$chain\]" in $ports} {
            set fault {none ""}
        } elseif {[llength $ports] > 0} {
            set fault [list crossing "the chain ends at [join $ports {, }] after $length flops"]
        } else {
            set last [expr {$length == 0 ? "scan_in\[$chain\]" : [[lindex $flops end] getName]}]
            set fault [list open "the chain ends after $length flops, at $last"]
        }
        return [dict create flops $flops fault [lindex $fault 0] detail [lindex $fault 1]]
    }
}
