source flow/common.tcl

read_stage grt {SS FF}
set ::clock_tree_built 1
read_constraints

set_design_routing_layers
detailed_route -output_drc $out_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

write_stage route

# timing on extracted parasitics, ahead of the eco
# the parasitics go through a spef, which annotates every corner; extraction alone fills one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
read_spef $out_dir/route.spef
set report $out_dir/route_timing.rpt
report_clock_skew -digits 1 > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary $out_dir/route_summary.rpt
