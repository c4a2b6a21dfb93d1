# Ring path slack

source flow/setup.tcl
source scripts/read_stage.tcl

# Read the stage
set stage [expr {[info exists ::env(RING_STAGE)] ? $::env(RING_STAGE) : "3_place"}]
if {![file exists $flow_dir/$stage.odb]} {
    puts "ring_paths: FAIL $flow_dir/$stage.odb is missing"
    exit 1
}
puts "ring_paths: $stage with [read_stage $stage]"

# Report the worst setup slack at ss into each group of ring registers
set groups {
    "SRAM write inputs" {u_reorder.u_slot*.u_macro/din0* u_reorder.u_slot*.u_macro/addr0* u_reorder.u_slot*.u_macro/csb0}
    "SRAM read data to capture" {u_reorder.capture_data*/D}
    "read issue" {u_reorder.read_address*/D u_reorder.read_enable*/D u_reorder.issue_*/D u_reorder.credit_*/D u_reorder.address_*/D}
    "buffer entries" {u_reorder.u_buffer_*/D}
    "long pair" {u_reorder.long_pair*/D}
}
set failed 0
foreach {name pattern} $groups {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        puts "ring_paths: FAIL no pin matches $pattern"
        set failed 1
        continue
    }
    set path [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1]
    if {[llength $path] == 0} {
        puts "ring_paths: FAIL no timed path into $name"
        set failed 1
        continue
    }
    set slack [get_property [lindex $path 0] slack]
    set start [get_full_name [get_property [lindex $path 0] startpoint]]
    set end [get_full_name [get_property [lindex $path 0] endpoint]]
    puts [format "ring_paths: %-28s %+.3f ns  %s -> %s" $name $slack $start $end]
}
exit $failed
