# Short filter clock gate proof

yosys -import

set build_dir build/formal
if {[info exists ::env(FORMAL_BUILD)]} {
    set build_dir $::env(FORMAL_BUILD)
}
file mkdir $build_dir

# Pick the value of the mutant's valid[10] enable term
# 1 is the surviving mutant. 0 closes the gate one edge early, which must fail.
set stuck 1
if {[info exists ::env(GATE_STUCK)] && $::env(GATE_STUCK) ne ""} {
    set stuck $::env(GATE_STUCK)
}

# Pick the cycles in which the merge and write-back copies see free data
# idle covers every value that the mutant can present. always must fail.
set free idle
if {[info exists ::env(GATE_FREE)] && $::env(GATE_FREE) ne ""} {
    set free $::env(GATE_FREE)
}

if {$stuck ni {0 1} || $free ni {idle always}} {
    puts "prove-gate: GATE_STUCK must be 0 or 1 and GATE_FREE idle or always"
    exit 1
}
set free_always [expr {$free eq "always" ? 1 : 0}]

# Limit each sat run, in seconds
set sat_timeout 300

proc stop {reason} {
    puts "prove-gate: FAIL ($reason)"
    exit 1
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

# Read a check with its clock gate cells as enables
# The cell model drives GATE | SCE onto GCLK. Each flop clocked from such a
# net is moved to clk with the net as its enable, which is what the latch
# gate does at every rising edge.
proc read_check {top files parameters} {
    yosys design -reset
    yosys read_slang {*}$parameters --top $top {*}$files formal/gate_cell_enable.v
    yosys hierarchy -top $top
    yosys proc
    yosys memory
    yosys opt_clean
}

# Move every flop off clk onto clk with its old clock as enable
proc clocks_to_enables {top build_dir} {
    set dump $build_dir/${top}_flops.txt
    yosys tee -q -o $dump dump t:\$dff t:\$adff t:\$aldff %u
    set enabled {$dff $dffe $adff $adffe $aldff $aldffe}
    set gated_nets {}
    set flops 0
    foreach line [split [read_text $dump] "\n"] {
        if {[regexp {^\s*cell (\S+) (\S+)} $line -> type cell]} {
            continue
        }
        if {![regexp {^\s*connect \\CLK (\S+)$} $line -> net] || $net eq "\\clk"} {
            continue
        }
        dict set gated_nets $net 1
        yosys chtype -set [dict get $enabled $type] $top/$cell
        yosys setparam -set EN_POLARITY 1 $top/$cell
        yosys cd $top
        yosys connect -port $cell EN $net
        yosys connect -port $cell CLK \\clk
        yosys cd
        incr flops
    }

    # Stop if a flop is still clocked by anything but clk
    yosys tee -q -o $dump dump t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$aldff t:\$aldffe %u
    foreach line [split [read_text $dump] "\n"] {
        if {[regexp {^\s*connect \\CLK (\S+)$} $line -> net] && $net ne "\\clk"} {
            stop "a flop is still clocked by $net"
        }
    }
    puts "prove-gate: $top: $flops flops moved onto clk from [dict size $gated_nets] gated clocks"
    return [dict size $gated_nets]
}

# Stick the valid[10] term of the mutant's pipeline gate enable
# pipeline_busy is in_valid | (|valid[10:2]), so valid[10] is bit 8 of
# the reduction's input.
proc stick_gate_term {top stuck build_dir} {
    set list $build_dir/${top}_term.txt
    yosys tee -q -o $list select -list w:mutant.valid %co1 t:\$reduce_or %i
    set cells [split [string trim [read_text $list]] "\n"]
    if {[llength $cells] != 1} {
        stop "expected one reduction of mutant.valid, found [llength $cells]"
    }
    set cell [lindex [split [lindex $cells 0] /] 1]
    set dump $build_dir/${top}_term_cell.txt
    yosys tee -q -o $dump dump $top/$cell
    if {![regexp {connect \\A \\mutant\.valid \[8:0\]} [read_text $dump]]} {
        stop "the reduction $cell does not read mutant.valid\[10:2\]"
    }
    yosys mutate -mode const$stuck -module $top -cell $cell -port A -portbit 8
    puts "prove-gate: $top: mutant valid\[10\] enable term stuck at $stuck"
}

# Let the mutant's multipliers read the original's operands
# Only for a product register that the invariant compares, loaded from
# operands that it holds equal one edge earlier. The solver does not
# finish when it has to show two multipliers equal bit by bit.
proc share_operands {top pattern expected build_dir} {
    set before $build_dir/${top}_step.il
    set after $build_dir/${top}_shared.il
    yosys write_rtlil $before
    set text [read_text $before]
    set result ""
    set position 0
    set shared 0
    foreach range [regexp -all -inline -indices {\n  cell \$mul [^\n]*\n(?:    [^\n]*\n)*  end\n} $text] {
        lassign $range first last
        set cell [string range $text $first $last]
        append result [string range $text $position [expr {$first - 1}]]
        if {[regexp $pattern $cell]} {
            set lines {}
            foreach line [split $cell "\n"] {
                if {[regexp {^    connect \\[AB] } $line]} {
                    set line [string map {\\mutant. \\original.} $line]
                }
                lappend lines $line
            }
            set cell [join $lines "\n"]
            incr shared
        }
        append result $cell
        set position [expr {$last + 1}]
    }
    append result [string range $text $position end]
    if {$shared != $expected} {
        stop "expected $expected multipliers to share operands, found $shared"
    }
    set handle [open $after w]
    puts -nonewline $handle $result
    close $handle

    yosys design -reset
    yosys read_rtlil $after
    yosys hierarchy -top $top
    yosys opt_merge
}

# Prove a check's invariant by induction over one edge
# The invariant is the check's mismatch output held at 0: it holds in the
# first cycle from zero, and every state that meets it moves to one that
# meets it. A plain miter of the two filters needs about twelve clocks of
# both datapaths for the same step, and the solver did not finish that.
proc prove_invariant {top groups product_groups pattern products trace_steps build_dir} {
    global sat_timeout

    puts "prove-gate: $top: first cycle from zero"
    set report $build_dir/${top}_base
    yosys tee -q -o $report.log sat -seq 1 -set-init-zero -prove mismatch 0 \
        -timeout $sat_timeout -show-ports $top
    if {![log_has $report.log "SAT proof finished - no model found: SUCCESS!"]} {
        return "fails in the first cycle, see $report.log"
    }

    puts "prove-gate: $top: one edge from any state that meets the invariant ([join $groups {, }])"
    set proofs {}
    foreach group $groups {
        lappend proofs -prove $group 0
    }
    set report $build_dir/${top}_step
    yosys tee -q -o $report.log sat -seq 2 -set-at 1 mismatch 0 -prove-skip 1 {*}$proofs \
        -timeout $sat_timeout -show [join $groups ,] -dump_vcd $report.vcd $top
    if {![log_has $report.log "SAT proof finished - no model found: SUCCESS!"]} {
        return [explain_step $top $report $trace_steps $build_dir]
    }

    if {[llength $product_groups] == 0} {
        return PASS
    }
    puts "prove-gate: $top: one edge for [join $product_groups {, }], multiplier operands shared"
    share_operands $top $pattern $products $build_dir
    set proofs {}
    foreach group $product_groups {
        lappend proofs -prove $group 0
    }
    set report $build_dir/${top}_products
    yosys tee -q -o $report.log sat -seq 2 -set-at 1 mismatch 0 -prove-skip 1 {*}$proofs \
        -timeout $sat_timeout -show [join $product_groups ,] -dump_vcd $report.vcd $top
    if {![log_has $report.log "SAT proof finished - no model found: SUCCESS!"]} {
        return "the product step fails or is undecided, see $report.log"
    }
    return PASS
}

# Look for a port difference from zero after a failed step
proc explain_step {top report trace_steps build_dir} {
    global sat_timeout

    if {![log_has $report.log "model found: FAIL!"]} {
        return "the step is undecided, see $report.log"
    }
    puts "prove-gate: $top: step fails, looking for a port difference within $trace_steps clocks of zero"
    set trace $build_dir/${top}_trace
    yosys tee -q -o $trace.log sat -seq $trace_steps -set-init-zero -prove port_mismatch 0 \
        -timeout $sat_timeout -show-ports -dump_vcd $trace.vcd $top
    if {[log_has $trace.log "model found: FAIL!"]} {
        return "the ports differ within $trace_steps clocks of zero, see $trace.log and $trace.vcd"
    }
    return "the step fails from $report.vcd, and no port difference was found within $trace_steps clocks of zero"
}

set failures 0

proc report {top result} {
    global failures
    if {$result eq "PASS"} {
        puts "prove-gate: $top: PASS"
    } else {
        puts "prove-gate: $top: FAIL ($result)"
        incr failures
    }
}

# Prove the short filter against its mutant
# out_valid must agree in every cycle, and the data ports while it is high.
set top gate_filter_check
read_check $top [concat formal/$top.sv \
    rtl/temporal_filter.v rtl/clock_gate.v rtl/window_sad.v rtl/noise_model.v \
    rtl/motion_loop.v rtl/delay_line.v] {}
stick_gate_term $top $stuck $build_dir
if {[clocks_to_enables $top $build_dir] != 4} {
    stop "expected the pipeline and shadow gates of both filters"
}
yosys async2sync
yosys opt -fast

# Stop unless the mutant's gate enable departs from the original's
set enable_steps 12
puts "prove-gate: $top: gate enables within $enable_steps clocks of zero"
set report $build_dir/${top}_enable
yosys tee -q -o $report.log sat -seq $enable_steps -set-init-zero -prove gate_mismatch 0 \
    -timeout $sat_timeout -show-ports -dump_vcd $report.vcd $top
if {![log_has $report.log "model found: FAIL!"]} {
    report $top "the mutant's gate enable never departs from the original's, see $report.log"
} else {
    # Show the mutant's data ports moving while out_valid is low
    # This only explains why the data ports are compared while out_valid
    # is high, and its result does not enter the verdict.
    set report $build_dir/${top}_idle
    yosys tee -q -o $report.log sat -seq $enable_steps -set-init-zero -prove idle_mismatch 0 \
        -timeout 120 -show-ports -dump_vcd $report.vcd $top
    if {[log_has $report.log "model found: FAIL!"]} {
        puts "prove-gate: $top: the data ports differ while out_valid is low, see $report.vcd"
    } else {
        puts "prove-gate: $top: no data port difference found while out_valid is low"
    }

    report $top [prove_invariant $top \
        {port_mismatch state_mismatch segment_hole window_mismatch noise_mismatch motion_mismatch delay_mismatch} \
        {product_mismatch} {\\mutant\.u_noise[01]\.} 12 14 $build_dir]
}

# Prove the merge with free short-filter data while its valid is low
# The short filter's outputs reach the block's ports and SRAM pins only
# through the merge and the write-back FIFO.
set top gate_merge_check
read_check $top [concat formal/$top.sv rtl/hdr_merge.v rtl/clock_gate.v rtl/delay_line.v] \
    [list -G FREE_ALWAYS=$free_always]
if {[clocks_to_enables $top $build_dir] != 2} {
    stop "expected the pipeline gates of both merges"
}
yosys async2sync
yosys opt -fast
report $top [prove_invariant $top {port_mismatch stage_mismatch} {product_mismatch} \
    {\\mutant\.short_12} 2 8 $build_dir]

# Prove the write-back FIFO with a free word while word_valid is low
set top gate_fifo_check
read_check $top [concat formal/$top.sv rtl/history_fifo.v rtl/word_buffer.v rtl/sram_512x32.v] \
    [list -G FREE_ALWAYS=$free_always]
clocks_to_enables $top $build_dir
yosys async2sync
yosys opt -fast
report $top [prove_invariant $top {port_mismatch state_mismatch} {} {} 0 6 $build_dir]

if {$failures > 0} {
    puts "prove-gate: FAIL"
    exit 1
}
puts "prove-gate: PASS"
