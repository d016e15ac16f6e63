source flow/common.tcl

# one corner a session, and no port drivers: a view written with several corners gets the slow
# clock-to-output, and a driver on the clock port would be counted into every arc
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_views $corner
read_db $out_dir/place.odb
set sdc_port_drivers 0
read_constraints
set_parasitics_model
estimate_parasitics -placement

write_timing_model -library_name sdm_partition_$corner $out_dir/sdm_partition_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/sdm_partition.lef
}
