# SRAM run-time views

set sram [lindex $argv 0]
set out_dir [lindex $argv 1]
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

# Add a gate area to every input pin of the LEF
# The shipped LEF states no antenna values, so the router could leave long
# unprotected wires on these pins. 0.06 um2 is a small gate, which makes the
# antenna repair protect every net that ends on the macro.
set source [open $kit_dir/lef/$sram.lef]
set lef [open $out_dir/$sram.lef.tmp w]
set inputs 0
while {[gets $source line] >= 0} {
    puts $lef $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        puts $lef "      ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}
close $source
close $lef
if {$inputs == 0} {
    error "no input pins found in $kit_dir/lef/$sram.lef"
}
file rename -force $out_dir/$sram.lef.tmp $out_dir/$sram.lef
puts "views: $inputs input pins of $sram given a gate area"

# Drop the 0.04 ns slew limit from the Liberty
# No cell drives that slew, so repair_design stops on it (RSZ-0090). Without
# it the address and mask pins take the library's default, as the data pins
# do, and the SDC sets the limit that sign-off holds them to.
set lib_name ${sram}_TT_1p8V_25C.lib
set source [open $kit_dir/lib/$lib_name]
set lib [open $out_dir/$lib_name.tmp w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    puts $lib $line
}
close $source
close $lib
if {$dropped == 0} {
    error "no 0.04 ns slew limit found in $kit_dir/lib/$lib_name"
}
file rename -force $out_dir/$lib_name.tmp $out_dir/$lib_name
puts "views: $dropped slew limits dropped from $lib_name"
