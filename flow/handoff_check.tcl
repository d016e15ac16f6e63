source flow/platform.tcl

# usage: DESIGN=frombork_sdm HANDOFF_DIR=build/handoff/frombork_sdm MODE=func sta -no_init -exit flow/handoff_check.tcl
set design $::env(DESIGN)
set partition_name [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "sdm_partition"}]
set handoff_dir $::env(HANDOFF_DIR)
set sdc $handoff_dir/${design}_$::env(MODE).sdc

# plain sdc: every command is a standard one, so that the file reads without the flow's own procedures
set sdc_commands {create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_propagated_clock set_case_analysis set_disable_timing set_false_path set_multicycle_path
  set_max_delay set_min_delay set_input_delay set_output_delay set_driving_cell set_drive set_input_transition set_load
  set_max_transition set_max_capacitance set_max_fanout set_timing_derate set_sense group_path}
set handle [open $sdc]
set command ""
set commands 0
while {[gets $handle line] >= 0} {
  if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
    continue
  }
  append command $line \n
  if {[info complete $command]} {
    regexp {^\s*(\S+)} $command -> name
    if {$name ni $sdc_commands} {
      close $handle
      puts "Error: $sdc: $name is not an sdc command"
      exit 1
    }
    incr commands
    set command ""
  }
}
close $handle
if {$command ne "" || !$commands} {
  puts "Error: $sdc: incomplete or empty"
  exit 1
}

# the slow corner's liberty, and the partition's view at the top
# the kit's libraries put timing groups on some output pins (STA-1212), which the flow reads the same way
suppress_msg 1212
foreach lib [corner_libs SS $place_vts] {
  read_liberty $lib
}
if {$design ne $partition_name} {
  read_liberty $handoff_dir/../$partition_name/${partition_name}_SS.lib
}
read_verilog $handoff_dir/$design.v
link_design $design

read_sdc $sdc

# inputs without an input delay and unconstrained endpoints are left to sign-off, because plain sta counts
# the asynchronous resets, which have only a set_max_delay bound, as unconstrained, and passes no rising
# clock edge through a clock gate whose test enable is held at 1, as in shift
check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
puts "handoff check: read $sdc, $commands commands"
