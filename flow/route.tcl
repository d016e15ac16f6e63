source flow/common.tcl

read_stage grt {SS FF}
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal M2-M6 -clock M2-M6
detailed_route -output_drc $out_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

write_stage route

# fill after routing
# plain fill only, since decap cells placed after routing can break spacing to the wires;
# each gap takes fill of its neighbours' threshold voltage, so every flavour is offered
filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement -verbose

# the database and the def before extraction, which drops the router's patches
write_stage final
write_def $out_dir/final.def

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report $out_dir/route_timing.rpt
report_clock_skew -digits 1 > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary $out_dir/route_summary.rpt
