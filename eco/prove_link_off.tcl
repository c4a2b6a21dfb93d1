# Kangaroo-TNR link-off equivalence

yosys -import
source flow/config.tcl
set base_netlist $::env(EQUIV_BASE)
set eco_netlist $::env(EQUIV_ECO)
set work $::env(EQUIV_DIR)
set link_held [expr {[info exists ::env(EQUIV_LINK)] ? $::env(EQUIV_LINK) : 0}]
file mkdir $work
puts "prove-link-off: $eco_netlist with the link at $link_held against $base_netlist"

# Read the cells, the models and both netlists
yosys read_liberty -ignore_miss_func $slow_lib
yosys read_verilog eco/equiv_models.v
yosys read_verilog $base_netlist
yosys rename kangaroo_tnr base
yosys read_verilog $eco_netlist
yosys rename kangaroo_tnr eco

# Drop the fill, decap and tap cells, which the final netlists keep and the
# Liberty has no view of
yosys delete t:sky130_fd_sc_hd__fill_* t:sky130_fd_sc_hd__decap_* t:sky130_fd_sc_hd__tapvpwrvgnd_*
yosys hierarchy -check

# Hold the link registers of the ECO netlist at the chosen value
# Replacing the flops, and not their inputs, keeps a register that starts
# at 1 out of the proof. Holding them at 1 must fail, which shows that the
# proof sees the link.
set state [expr {$link_held ? "on" : "off"}]
set link_map {}
foreach flop {dfxtp dfrtp sdfxtp sdfrtp} {
    foreach size {1 2 4} {
        lappend link_map -map sky130_fd_sc_hd__${flop}_$size link_${state}_$flop
    }
}
yosys chtype {*}$link_map eco/c:u_apb.control_link* eco/c:u_config.cfg_link*
yosys select -assert-count 2 eco/t:link_${state}_*

# Functional mode, with the scan enable and scan mode held at 0 in both
# Scan logic is held inactive and its data path left out, as
# "别再手动对比RTL和网表了!用Formality做形式等价验证(FEV)的完整避坑指南"
# (Formality formal equivalence verification guide), section 2.2
# 扫描链(DFT)处理技巧 (handling scan chains), advises.
foreach module {base eco} {
    yosys cd $module
    foreach port {scan_en scan_mode} {
        yosys delete -port w:$port
        yosys connect -set $port 1'b0
    }
    yosys cd ..
}

# Pair nets and registers by name, never gates
# The ECO reuses dead gates of the base under their names for other logic,
# so a gate's name says nothing. Synthesized netlists name their nets
# afresh too, so there only registers, ports and named signals are paired.
foreach module {base eco} {
    yosys rename -hide $module/t:sky130_fd_sc_hd__* $module/t:sky130_fd_sc_hd__*df* %d $module/t:sky130_fd_sc_hd__*dlclkp* %d
}
if {[info exists ::env(EQUIV_HIDE)]} {
    yosys rename -hide base/w:_* base/c:_* eco/w:_* eco/c:_*
}

# Flatten and pair every signal of the same name
# The base netlist is the reference and the ECO netlist the implementation,
# the gate-to-gate comparison after a netlist change of
# "ASIC综合后的静态验证方法的研究" (A study of static verification after ASIC
# synthesis), section 4, ASIC中的形式验证 (formal verification in ASIC design).
# With scan_en at 0 a flop's scan data pin is left out of the comparison,
# as is scan logic in any functional equivalence check, so the pins that
# the ECO's scan stitching rewired are not paired.
yosys proc
yosys flatten
yosys rename -hide base/w:*.SCD eco/w:*.SCD
yosys async2sync
yosys opt_clean
yosys equiv_make base eco equiv
yosys hierarchy -top equiv

# Prove each pair from its cone, then the rest by induction
yosys equiv_struct
yosys equiv_simple
yosys equiv_induct -seq 4
yosys tee -o $work/equiv_status.txt equiv_status
set handle [open $work/equiv_status.txt]
set status [read $handle]
close $handle
if {![regexp {Found (\d+) \$equiv cells} $status -> total] || $total == 0} {
    puts "prove-link-off: FAIL, no pair of signals was matched"
    exit 1
}
set unproven 0
regexp {(\d+) are unproven} $status -> unproven
if {[regexp {(\d+) unproven \$equiv cells} $status -> count]} {
    set unproven $count
}
if {$unproven > 0} {
    puts "prove-link-off: FAIL, $unproven of $total pairs unproven (listed in $work/equiv_status.txt)"
    exit 1
}
puts "prove-link-off: PASS, $total pairs proven"
