source flow/common.tcl

read_stage cts {SS FF}
set ::clock_tree_built 1
read_constraints
set_parasitics_model
set_dont_use $dont_use_place

# routing layers, from platform.tcl's setting for the level; the m6 bands are obstructions in the
# database, which the router keeps free
set_design_routing_layers
set_global_routing_layer_adjustment [join [design_routing_layers signal] -] 0.25

pin_access
global_route -congestion_iterations 30 -congestion_report_file $out_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routed estimate
# moved and new cells are routed again incrementally
# the top reads the routed estimate back as a spef over placement estimates, so that the repair
# estimates again only the nets that it changes, as the eco does on the routed parasitics; with the
# routed estimate itself as the source, its hold repair legalised and routed again after each
# buffer, a few minutes a buffer for the 2-lane partitions' 400 to 800 short paths into row 3
if {$design ne $partition_name} {
  # one spef a corner, named after the corner
  file delete {*}[glob -nocomplain $out_dir/grt_estimate*.spef]
  estimate_parasitics -global_routing -spef_file $out_dir/grt_estimate.spef
  set spef_files [lsort [glob -nocomplain $out_dir/grt_estimate*.spef]]
  if {$spef_files ne [list $out_dir/grt_estimate_FF.spef $out_dir/grt_estimate_SS.spef]} {
    error "global route: the routed estimate was written as [list $spef_files], not one spef for each of FF and SS"
  }
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/grt_estimate_$corner.spef
  }
  report_worst_slack -max
  report_worst_slack -min
}
global_route -start_incremental

# slew, load and fanout
# the top's spine nets run 100 to 220 um side by side on m3 and m5, and extraction puts their
# slews at up to 1.46 times this estimate (99th percentile), so the top repairs to 30% below
# the limit
# test_mode's case analysis hides its die-wide net from repair, so it is lifted here and the net
# gets its buffers before detailed routing rather than in the eco
if {$design eq $partition_name} {
  repair_design
} else {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 30
  set_case_analysis 0 [get_ports test_mode]
}
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_hold -hold_margin 8 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/grt_congestion_repaired.rpt
check_placement -verbose
global_connect

write_stage grt

# reports
estimate_parasitics -global_routing
set report $out_dir/grt_timing.rpt
report_clock_skew -digits 1 > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary $out_dir/grt_summary.rpt
