# Read buffer swap mutant proof

yosys -import

set build_dir build/formal
if {[info exists ::env(FORMAL_BUILD)]} {
    set build_dir $::env(FORMAL_BUILD)
}
file mkdir $build_dir

# Pick the fault run
# The mutant always keeps current_is_b at 1 through the reset. With
# REORDER_FAULT=priority it also lets the current buffer read first in every
# clock, as the reorder of release 1.2 did, and then a witness must exist.
set fault ""
if {[info exists ::env(REORDER_FAULT)]} {
    set fault $::env(REORDER_FAULT)
}
if {$fault ni {"" priority}} {
    puts "prove-reorder: REORDER_FAULT must be empty or priority"
    exit 1
}

# Clocks from reset, and the limit of the sat run in seconds
set steps 16
set sat_timeout 900

proc finish {verdict} {
    puts "prove-reorder: $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc log_has {path line} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [expr {[string first $line $text] >= 0}]
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Write the mutant: row_reorder without the reset of current_is_b
set mutant $build_dir/row_reorder_mutant.v
set lines {}
set dropped 0
set priority 0
foreach line [split [read_text rtl/row_reorder.v] "\n"] {
    if {[regexp {^\s*current_is_b <= 1'b0;\s*$} $line]} {
        incr dropped
        continue
    }
    regsub {^module row_reorder \(} $line {module row_reorder_mutant (} line
    if {$fault eq "priority"} {
        incr priority [regsub {^  wire a_first = .*;$} $line {  wire a_first = ~current_is_b;} line]
    }
    lappend lines $line
}
if {$dropped != 1} {
    finish "FAIL (expected one reset of current_is_b in rtl/row_reorder.v, found $dropped)"
}
if {$fault eq "priority" && $priority != 1} {
    finish "FAIL (expected one a_first in rtl/row_reorder.v, found $priority)"
}
set handle [open $mutant w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "prove-reorder: mutant written to $mutant, current_is_b kept at 1 through the reset[expr {$fault eq "priority" ? ", the current buffer first in every clock" : ""}]"

# Read the check with the clock gate cells as enables
puts "prove-reorder: reading pixel_input, row_reorder and its mutant"
yosys read_slang --top reorder_swap_check formal/reorder_swap_check.sv \
    rtl/pixel_input.v rtl/row_reorder.v $mutant rtl/word_buffer.v rtl/sram_512x32.v \
    rtl/clock_gate.v formal/gate_cell_enable.v
yosys hierarchy -top reorder_swap_check
yosys proc
yosys flatten
yosys opt_clean

# Move every flop off clk onto clk with its old clock as enable
# The cell model drives GATE | SCE onto GCLK, which is what the latch gate
# lets through at every rising edge.
set dump $build_dir/reorder_flops.txt
yosys tee -q -o $dump dump t:\$dff t:\$adff t:\$aldff %u
set enabled {$dff $dffe $adff $adffe $aldff $aldffe}
set gated_nets {}
set cell ""
foreach line [split [read_text $dump] "\n"] {
    if {[regexp {^\s*cell (\S+) (\S+)} $line -> type cell]} {
        continue
    }
    if {![regexp {^\s*connect \\CLK (\S+)$} $line -> net] || $net eq "\\clk"} {
        continue
    }
    dict set gated_nets $net 1
    yosys chtype -set [dict get $enabled $type] reorder_swap_check/$cell
    yosys setparam -set EN_POLARITY 1 reorder_swap_check/$cell
    yosys cd reorder_swap_check
    yosys connect -port $cell EN $net
    yosys connect -port $cell CLK \\clk
    yosys cd
}
if {[dict size $gated_nets] != 2} {
    finish "FAIL (expected the write gates of both rings, found [dict size $gated_nets] gated clocks)"
}
puts "prove-reorder: write path flops of both rings moved onto clk"
yosys async2sync
yosys opt -fast

# Stop unless the mutant's current_is_b lost its reset
yosys tee -q -o $dump dump w:mutant.current_is_b %ci1 c:* %i
if {![regexp {cell \$dffe } [read_text $dump]]} {
    finish "FAIL (the mutant's current_is_b is not a flop without reset)"
}

# Search the pin sequences from reset for a witness
# Reset is low in the first clock and high after it, every other flop starts
# at 0 except the mutant's current_is_b, and no beat is irregular. The reset
# of current_is_b serves no specified long pair when no witness exists: the
# frame start before every short row empties the next row's buffer, which
# reads first outside the current row's pairs.
set holds {}
for {set step 2} {$step <= $steps} {incr step} {
    lappend holds -set-at $step rst_n 1
}
puts "prove-reorder: search for a known long pair that only the mutant gets wrong, $steps clocks from reset"
set report $build_dir/reorder_witness
set start [clock seconds]
yosys tee -q -o $report.log sat -seq $steps -set-init-zero -set-init mutant.current_is_b 1 \
    -set-at 1 rst_n 0 {*}$holds -set irregular 0 -prove witness 0 -timeout $sat_timeout \
    -show-inputs -show original_pair,mutant_pair,expected_pair,witness -dump_vcd $report.vcd reorder_swap_check
puts "prove-reorder: search took [expr {[clock seconds] - $start}] s"

if {[log_has $report.log "SAT proof finished - no model found: SUCCESS!"]} {
    puts "prove-reorder: no specified long pair differs within $steps clocks"
    finish PASS
}
if {![log_has $report.log "SAT proof finished - model found: FAIL!"]} {
    finish "FAIL (the search is undecided, see $report.log)"
}

# Print the pins of the witness, one clock a line
set table {}
foreach line [split [read_text $report.log] "\n"] {
    if {[regexp {^\s+(\d+)\s+\\(\S+)\s+\S+\s+(\S+)\s+\S+\s*$} $line -> step name value]} {
        dict set table $step $name $value
    }
}
set last 0
foreach step [dict keys $table] {
    set row [dict get $table $step]
    puts [format "prove-reorder: clock %2d  rst_n %s  valid %s start %s short %s end %s row %3s data %6s  long pair original %6s mutant %6s ring %6s" \
        $step [dict get $row rst_n] [dict get $row pix_in_valid] [dict get $row pix_in_start] \
        [dict get $row pix_in_short] [dict get $row pix_in_end] [dict get $row pix_in_row] \
        [dict get $row pix_in_data] [dict get $row original_pair] [dict get $row mutant_pair] \
        [dict get $row expected_pair]]
    if {[dict get $row witness] eq "1"} {
        set last $step
    }
}
puts "prove-reorder: at clock $last the original gives the ring's long pair and the mutant does not, see $report.vcd"
finish "FAIL (a witness exists)"
