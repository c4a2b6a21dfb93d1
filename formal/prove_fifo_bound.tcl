# Prefetch FIFO occupancy proof

yosys -import

set build_dir build/formal
if {[info exists ::env(FORMAL_BUILD)]} {
    set build_dir $::env(FORMAL_BUILD)
}
file mkdir $build_dir

# Bound in words
# Any bound below 512 must fail, which is how the proof is seen to fail.
set bound 512
if {[info exists ::env(FIFO_BOUND)] && $::env(FIFO_BOUND) ne ""} {
    set bound $::env(FIFO_BOUND)
}

proc log_has {path line} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [expr {[string first $line $text] >= 0}]
}

proc finish {verdict} {
    puts "prove-fifo: $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Read the prefetch FIFO with the check bound into it
# The RTL is read as it stands, and the SRAM stub leaves the read data free.
puts "prove-fifo: reading history_fifo (PREFETCH=1) with a bound of $bound words"
yosys read_slang -D FIFO_BOUND=$bound --top history_fifo \
    rtl/history_fifo.v rtl/word_buffer.v rtl/sram_512x32.v formal/fifo_bound_check.sv
yosys hierarchy -top history_fifo
yosys proc
yosys flatten
yosys async2sync
yosys chformal -lower
yosys setundef -undriven -expose
yosys opt -fast

# Stop unless all three assertions survived elaboration
yosys select -assert-count 3 t:\$assert

# Check every state reachable within twenty clocks of reset
set bounded_steps 20
puts "prove-fifo: bounded check, $bounded_steps clocks from reset"
set report $build_dir/fifo_bound_bounded
yosys tee -q -o $report.log sat -seq $bounded_steps -prove-asserts -set-init-zero -show-ports -dump_vcd $report.vcd history_fifo
if {![log_has $report.log "SAT proof finished - no model found: SUCCESS!"]} {
    finish "FAIL (counterexample from reset, see $report.log)"
}

# Close the proof by induction over every input sequence
set induction_steps 4
puts "prove-fifo: induction, at most $induction_steps steps"
set report $build_dir/fifo_bound_induction
yosys tee -q -o $report.log sat -tempinduct -prove-asserts -set-init-zero -maxsteps $induction_steps -show-ports -dump_vcd $report.vcd history_fifo
if {![log_has $report.log "Induction step proven: SUCCESS!"]} {
    finish "FAIL (induction did not close in $induction_steps steps, see $report.log)"
}
finish PASS
