# scan chains, on core_clk like the flops they shift through
set scan_outside [at_mean_arrival core_clk]
set scan_period [expr {[get_property [get_clocks core_clk] period]}]
set_input_delay {*}$scan_outside -max [expr {0.30 * $scan_period}] [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
