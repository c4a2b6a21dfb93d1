# Placement dump for the layout picture

set database $::env(LAYOUT_DATABASE)
set output $::env(LAYOUT_DUMP)
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set file [open $output w]

# Write the die, then one line per instance, fill and taps left out
set die [$block getDieArea]
puts $file "die [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]"
foreach inst [$block getInsts] {
    if {[string match *__fill_* [[$inst getMaster] getName]] || [string match *__tapvpwrvgnd_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $file "$kind [$inst getName] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]"
}
close $file
