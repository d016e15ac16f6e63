# scan chains
# chains 0 to 55 run through the partitions and 56 to 62 through the spine's core_clk flops, all
# on core_clk; chain 63 holds the hclk flops
set scan_core_outside [at_mean_arrival core_clk]
set scan_host_outside [at_mean_arrival hclk]
set scan_core_period [get_property [get_clocks core_clk] period]
set scan_host_period [get_property [get_clocks hclk] period]
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 63} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set scan_core_in [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set scan_host_in [get_ports {scan_in[63]}]
set scan_host_out [get_ports {scan_out[63]}]
set_input_delay {*}$scan_core_outside -max [expr {0.30 * $scan_core_period}] $scan_core_in
set_input_delay {*}$scan_core_outside -min 0 $scan_core_in
set_output_delay {*}$scan_core_outside -max [expr {0.40 * $scan_core_period}] $scan_core_out
set_output_delay {*}$scan_core_outside -min 0 $scan_core_out
set_input_delay {*}$scan_host_outside -max [expr {0.30 * $scan_host_period}] $scan_host_in
set_input_delay {*}$scan_host_outside -min 0 $scan_host_in
set_output_delay {*}$scan_host_outside -max [expr {0.40 * $scan_host_period}] $scan_host_out
set_output_delay {*}$scan_host_outside -min 0 $scan_host_out
