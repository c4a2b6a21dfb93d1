# Kangaroo-TNR ECO revision, changed shapes on the frozen layers

source eco/eco_common.tcl

# Collect the shapes of every net on met5 and on the vias that reach it
proc frozen_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        foreach shape [net_layer_shapes $net met5] {
            dict lappend shapes [$net getName] [list [$net getSigType] {*}$shape]
        }
    }
    return $shapes
}

# Read both databases
set start_path $::env(FROZEN_START)
set final_path $::env(FROZEN_FINAL)
foreach path [list $start_path $final_path] {
    if {![file exists $path]} {
        puts "frozen-report: FAIL, $path is missing"
        exit 1
    }
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_path
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $final_path
set fault [expr {[info exists ::env(FROZEN_FAULT)] ? $::env(FROZEN_FAULT) : ""}]
if {$fault ni {"" via patch}} {
    puts "frozen-report: FAIL, FROZEN_FAULT is $fault, not via or patch"
    exit 1
}

# Plant a patch shape on met5 of the power grid, in the wire encoding where
# the router puts its patches, to show that the report reads it
if {$fault eq "patch"} {
    set final_block [[$final_db getChip] getBlock]
    set met5 [[$final_db getTech] findLayer met5]
    set planted 0
    foreach net [$final_block getNets] {
        if {[$net getSigType] ne "POWER"} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {$planted || [$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} {
                    continue
                }
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                set wire [$net getWire]
                if {$wire eq "NULL"} {
                    set wire [odb::dbWire_create $net]
                }
                set encoder [odb::dbWireEncoder]
                $encoder begin $wire
                $encoder newPath $met5 ROUTED
                $encoder addPoint $x $y
                $encoder addRect -200 -200 200 200
                $encoder end
                set planted 1
                puts [format "frozen-report: fault planted, a met5 patch on %s at %.2f %.2f" [$net getName] \
                    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            }
        }
    }
    if {!$planted} {
        puts "frozen-report: FAIL, no met5 strap of a supply net to plant the patch on"
        exit 1
    }
}

set start [frozen_shapes [[$start_db getChip] getBlock]]
set final [frozen_shapes [[$final_db getChip] getBlock]]

# Take one shape of the ground grid out, to show that the report fails on it
if {$fault eq "via"} {
    dict for {name list} $final {
        if {[lindex $list 0 0] eq "GROUND"} {
            dict set final $name [lrange $list 1 end]
            puts "frozen-report: fault planted, one shape of $name removed"
            break
        }
    }
}

# Compare the shapes net by net
set compared 0
set supply_shapes 0
set changed {}
foreach name [lsort -unique [concat [dict keys $start] [dict keys $final]]] {
    set before [expr {[dict exists $start $name] ? [lsort [dict get $start $name]] : {}}]
    set after [expr {[dict exists $final $name] ? [lsort [dict get $final $name]] : {}}]
    incr compared [llength $before]
    foreach shape $before {
        if {[lindex $shape 0] in {POWER GROUND}} {
            incr supply_shapes
        }
    }
    if {$before eq $after} {
        continue
    }
    set type [lindex [concat $before $after] 0 0]
    set removed [lmap shape $before {expr {$shape in $after ? [continue] : $shape}}]
    set added [lmap shape $after {expr {$shape in $before ? [continue] : $shape}}]
    lappend changed [list $name $type [llength $removed] [llength $added]]
    foreach shape $removed {
        puts [format "frozen-report: %s (%s) removed %s %s at %.2f %.2f" $name $type [lindex $shape 1] [lindex $shape 2] \
            [expr {[lindex $shape 3] / 1000.0}] [expr {[lindex $shape 4] / 1000.0}]]
    }
    foreach shape $added {
        puts [format "frozen-report: %s (%s) added %s %s at %.2f %.2f" $name $type [lindex $shape 1] [lindex $shape 2] \
            [expr {[lindex $shape 3] / 1000.0}] [expr {[lindex $shape 4] / 1000.0}]]
    }
}

# Pass only when every changed net is a signal net
set supply_changed [lmap entry $changed {expr {[lindex $entry 1] in {POWER GROUND} || [lindex $entry 1] eq "" ? [lindex $entry 0] : [continue]}}]
puts "frozen-report: $compared shapes on met5 and via4 in the start database, $supply_shapes of them supply"
puts "frozen-report: [llength $changed] nets changed: [join [lmap entry $changed {format "%s (%s)" [lindex $entry 0] [lindex $entry 1]}] {, }]"
if {[llength $supply_changed] > 0} {
    puts "frozen-report: FAIL, supply nets changed on met5 or via4: [join $supply_changed {, }]"
    exit 1
}
puts "frozen-report: PASS, no supply shape on met5 or via4 changed"
