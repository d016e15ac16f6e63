source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} else {
  set sdc_mode func
}
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1250}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# modes
switch $sdc_mode {
  func {
    # functional mode: no scan, no memory test
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
  }
  mbist {
    # at-speed memory test: the collars drive the memories
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports bist_mode]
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

# drivers and loads
# every pin faces a row-stage flop of the spine a short wire away; the timing views
# are written without drivers, because the view would count the clock driver into every arc
if {![info exists sdc_port_drivers] || $sdc_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets, from the mean clock arrival at the registers
# port patterns name no bits, because a lane port is a scalar when the partition has one lane
# the spine launches inputs by 30% of the period and captures outputs that arrive by 60%
set outside [at_mean_arrival core_clk]
set input_budget [expr {0.30 * $core_period}]
set output_budget [expr {0.40 * $core_period}]

# symbols
set_input_delay {*}$outside -max $input_budget [get_ports {sym_data* sym_valid* sym_start*}]
set_input_delay {*}$outside -min 0 [get_ports {sym_data* sym_valid* sym_start*}]

# llrs
set_output_delay {*}$outside -max $output_budget [get_ports llr_*]
set_output_delay {*}$outside -min 0 [get_ports llr_*]

# reset, pipelined by the spine like the symbols
set_input_delay {*}$outside -max $input_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# configuration
set_input_delay {*}$outside -max $input_budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# bist
set_input_delay {*}$outside -max $input_budget [get_ports {bist_mode bist_write bist_addr* bist_background bist_compare bist_clear}]
set_input_delay {*}$outside -min 0 [get_ports {bist_mode bist_write bist_addr* bist_background bist_compare bist_clear}]
set_output_delay {*}$outside -max $output_budget [get_ports bist_fail*]
set_output_delay {*}$outside -min 0 [get_ports bist_fail*]

# test
set_input_delay {*}$outside -max $input_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
