source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} else {
  set sdc_mode func
}
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1250}]
set host_period [expr {$sdc_mode eq "shift" ? 10000 : 2500}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# hclk
create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# modes
# bist_mode is the output of the controller's register, which drives the partitions through the
# row stages; its flop keeps only an inverted output, so the pin holds the opposite value
set bist_mode_pin [get_pins -of_objects [get_cells u_mbist_ctrl.bist_mode*] -filter "direction == output"]
switch $sdc_mode {
  func {
    # functional mode: no scan, no memory test
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 $bist_mode_pin
  }
  mbist {
    # at-speed memory test: the controller drives the collars
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 $bist_mode_pin
  }
  shift {
    # scan shift: clock gates open, flops on their scan inputs
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  implementation {
    # implementation: functional and bist paths and the scan enable timed together
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is held in func and mbist and changes only with the clocks at the 10 ns shift
    # period, eight core_clk periods, so the flow gives its paths that time and keeps their hold check
    set_multicycle_path 8 -setup -from [get_ports scan_en]
    set_multicycle_path 7 -hold -from [get_ports scan_en]
  }
  default {
    error "unknown mode $sdc_mode"
  }
}

# on-chip variation
# the memories have only a typical view, so they get twice the derate of the cells
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# the partitions' timing views
# a view gives each arc from the clock to an output at the delay of its latest path without the
# partition's derates, while a hold check needs the earliest path with the early derate: over the
# 1-lane partition's outputs, that is 0.902 to 0.912 of the view's arc at ff and 0.899 to 0.910 at
# tt (see the integration notes), so its views' early derate is 0.895 where the cells' is 0.95;
# the 2-lane partition's outputs read down to 0.891 at ss (scan_out[4], run 30), so its views get
# 0.885; the views probe of each configuration's sign-off measures the ratios against these;
# read flat, with the partitions as netlists, the top has no such cell and the cells' derates stand
set partition_view_derates {sdm_partition 0.895 sdm_partition_2lane 0.885}
foreach {view_name view_derate} $partition_view_derates {
  set partition_views [get_lib_cells -quiet */$view_name]
  if {[llength $partition_views]} {
    set_timing_derate -early $view_derate -cell_delay $partition_views
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# crossings between core_clk and hclk
# every crossing is a synchronizer or data held by a toggle handshake, so its paths need no
# hold check; their delay is kept within one core_clk period so that held data settle before
# the synchronized toggle that qualifies them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# scan enable into the hclk flops, in the implementation mode only
# scan_en is timed against core_clk, but into hclk flops it is no crossing: it changes only with
# both clocks at the 10 ns shift period, which bounds its paths there, and the bound against
# core_clk above would count the core tree's latency at its reference register without the hclk tree's
if {$sdc_mode eq "implementation"} {
  set_max_delay [expr {8 * $core_period}] -from [get_ports scan_en] -to [get_clocks hclk]
}

# asynchronous resets
# both are sampled by two-stage synchronizers in each domain, and hresetn also by the register
# file's one-flop early sample, which the synchronized reset masks on release; every sample is
# of an asynchronous edge, so the assertion needs only a bound of one core_clk period and no
# hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# port budgets, from the mean clock arrival at the port registers
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival hclk]

# symbols
set_input_delay {*}$core_outside -max 560 [get_ports {sym_data[*] sym_valid[*] sym_start[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {sym_data[*] sym_valid[*] sym_start[*]}]

# llrs
set_output_delay {*}$core_outside -max 625 [get_ports {llr_data[*] llr_valid[*] llr_start[*] llr_window[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {llr_data[*] llr_valid[*] llr_start[*] llr_window[*]}]

# ahb-lite
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$host_outside -max 1250 $ahb_inputs
set_input_delay {*}$host_outside -min 0 $ahb_inputs
set_output_delay {*}$host_outside -max 1250 $ahb_outputs
set_output_delay {*}$host_outside -min 0 $ahb_outputs

# test
set_input_delay {*}$core_outside -max [expr {0.30 * $core_period}] [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]
