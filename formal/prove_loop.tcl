# Motion loop equivalence proof
#
# Method, after two reference documents:
#   "时序逻辑等效性的RTL设计和验证流程介绍" (Introduction to the RTL design and
#   verification flow with sequential equivalence), section 设计验证 (design
#   verification): a pipelined RTL is proved against a model from a common
#   reset state under a latency mapping.
#   "别再手动对比RTL和网表了!用Formality做形式等价验证(FEV)的完整避坑指南"
#   (Formality formal equivalence verification guide), section 3.1
#   流水线重组验证 (verifying pipeline restructuring): a restructured pipeline
#   needs sequential equivalence, not combinational.
#
# Run from the repository root. Counterexamples go to $FORMAL_BUILD.

yosys -import

set build_dir build/formal
if {[info exists ::env(FORMAL_BUILD)]} {
    set build_dir $::env(FORMAL_BUILD)
}
file mkdir $build_dir

# Report whether a sat log holds its success line
proc log_has {path line} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [expr {[string first $line $text] >= 0}]
}

# Prove one loop configuration, returning PASS or the reason it failed
proc prove_configuration {input_stages build_dir} {
    yosys design -reset
    yosys read_verilog rtl/reference/motion_loop_chained.v
    yosys read_verilog rtl/motion_loop.v
    yosys chparam -set INPUT_STAGES $input_stages motion_loop_chained motion_loop
    yosys proc
    yosys opt_clean

    # Build the miter of the chained and the restructured loop
    yosys async2sync
    yosys miter -equiv -flatten -make_outputs motion_loop_chained motion_loop miter
    yosys hierarchy -top miter
    yosys opt -fast

    # Check twelve clocks from the reset state
    set bounded_steps 12
    puts "prove-loop: INPUT_STAGES=$input_stages: bounded check, $bounded_steps clocks from reset"
    set report $build_dir/loop_stages${input_stages}_bounded
    yosys tee -q -o $report.log sat -seq $bounded_steps -prove trigger 0 -set-init-zero -show-ports -dump_vcd $report.vcd miter
    if {![log_has $report.log "SAT proof finished - no model found: SUCCESS!"]} {
        return "counterexample from reset, see $report.log"
    }

    # Close the proof by induction over every input sequence
    set induction_steps 4
    puts "prove-loop: INPUT_STAGES=$input_stages: induction, at most $induction_steps steps"
    set report $build_dir/loop_stages${input_stages}_induction
    yosys tee -q -o $report.log sat -tempinduct -prove trigger 0 -set-init-zero -maxsteps $induction_steps -show-ports -dump_vcd $report.vcd miter
    if {![log_has $report.log "Induction step proven: SUCCESS!"]} {
        return "undecided, induction did not close in $induction_steps steps, see $report.log"
    }
    return PASS
}

# Prove the short filter's loop and the long filter's loop
set failures 0
foreach input_stages {0 1} {
    set result [prove_configuration $input_stages $build_dir]
    if {$result eq "PASS"} {
        puts "prove-loop: INPUT_STAGES=$input_stages: PASS"
    } else {
        puts "prove-loop: INPUT_STAGES=$input_stages: FAIL ($result)"
        incr failures
    }
}

if {$failures > 0} {
    puts "prove-loop: FAIL"
    exit 1
}
puts "prove-loop: PASS"
