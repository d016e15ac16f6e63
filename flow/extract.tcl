source flow/common.tcl

read_stage final
set_parasitics_model

# netlist and parasitics of the routed database, for the views, flat timing and the flat simulations
write_verilog $out_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
