# Kangaroo-TNR parasitics

source flow/setup.tcl
source flow/config_route.tcl
set stage $::env(STAGE)
set corner $::env(VIEW_CORNER)
read_db $flow_dir/$stage.odb

# Extract with the kit's rules for the corner
# The via resistances come from the platform's layer values.
set_wire_estimates
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
write_spef $flow_dir/${stage}_$corner.spef.tmp
file rename -force $flow_dir/${stage}_$corner.spef.tmp $flow_dir/${stage}_$corner.spef
puts "extract: $stage parasitics at the $corner corner written"
