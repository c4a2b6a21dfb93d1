# Cell dump for cell_functions.py

read_db $::env(DB)
set block [ord::get_db_block]
set dump [open $::env(OUT) w]

# Write name, master, location and signal pins, one cell a line
# Fill, decap and tap cells are left out, as count_changes leaves them out.
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} $master]} {
        continue
    }
    lassign [$inst getLocation] x y
    set fields [list [$inst getName] $master $x $y]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend fields "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    puts $dump [join $fields \t]
    incr count
}
close $dump
puts "cell_dump: $count cells of $::env(DB) written to $::env(OUT)"
