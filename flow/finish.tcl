# Kangaroo-TNR final database

source flow/setup.tcl
read_db $flow_dir/5_7_edge_pins.odb
set block [ord::get_db_block]

# Connect every cell that repair and fill added
global_connect

# Write the database, the DEF and the netlist
# This session extracts nothing, since extraction drops the router's
# patches from every wire that is written after it.
write_db $flow_dir/6_final.odb.tmp
file rename -force $flow_dir/6_final.odb.tmp $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical {}
foreach pattern {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*} {
    lappend physical {*}[get_lib_cells -quiet */$pattern]
}
write_verilog -remove_cells [lsort -unique [lmap cell $physical {get_name $cell}]] $flow_dir/6_final.v

# Write the abstract
write_abstract_lef -bloat_occupied_layers $flow_dir/6_final.lef
puts "finish: database, DEF, netlist and abstract written"
