# Kangaroo-TNR synthesis

yosys -import
source flow/config.tcl
set report_dir $flow_dir/reports
file mkdir $report_dir

# Read the cells and the SRAM as black boxes
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib

# Collect the RTL from its file list
set file_list $::env(RTL_FILE_LIST)
set list_file [open $file_list]
set sources {}
set includes {}
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend includes -I $folder
        continue
    }
    lappend sources $line
}
close $list_file
puts "synth: [llength $sources] RTL files from $file_list"

# Find the modules that are mapped apart
# A module marked keep_hierarchy is read as a black box in the design and
# elaborated on its own, so that the mapper keeps its ports as nets.
set apart {}
foreach source $sources {
    set file [open $source]
    foreach {match module} [regexp -all -inline {\(\*\s*keep_hierarchy\s*\*\)\s*module\s+(\w+)} [read $file]] {
        dict set apart $module $source
    }
    close $file
}
set blackbox_args {}
foreach module [dict keys $apart] {
    lappend blackbox_args --blackboxed-module $module
}

# Elaborate
read_slang -D SYNTHESIS --top $design {*}$includes {*}$blackbox_args {*}$sources
dict for {module source} $apart {
    delete =$module
    read_slang -D SYNTHESIS --top $module {*}$includes $source
    puts "synth: $module mapped apart"
}
hierarchy -check -top $design

# Map generic logic flat, with parallel-prefix adders and Booth multipliers
synth -top $design -flatten -booth -extra-map +/choices/kogge-stone.v -noabc

# Name every flop after its register
yosys splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops to plain cells, which the floorplan turns into scan flops
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $slow_lib {*}$dont_use_args -dont_use sky130_fd_sc_hd__sdf*
opt -purge

# Map logic for delay at the slow corner
abc -D $synth_period_ps -liberty $slow_lib {*}$dont_use_args

# Flatten the modules that were mapped apart
yosys setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Tie constants and buffer feedthroughs
setundef -zero
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
splitnets
opt_clean -purge

# Check and write
check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v.tmp
file rename -force $flow_dir/1_synth.v.tmp $flow_dir/1_synth.v
