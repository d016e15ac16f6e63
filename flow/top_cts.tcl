source flow/common.tcl

read_stage stitch {SS FF}
read_constraints
set_parasitics_model
set_dont_use $dont_use_place

set block [ord::get_db_block]
set db [ord::get_db]

# clock wires on m5
set_wire_rc -clock -layer M5

# partition clock pins off the register tree
# the builder would hang the partitions on a macro tree of its own; they get a trunk below
set clock_net [$block findNet core_clk]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  }
}
foreach iterm $partition_pins {
  $iterm disconnect
}

# register trees of core_clk and hclk
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L $clock_buffer] \
  -sink_clustering_enable -repair_clock_nets

# partition trunk
# a root in the middle of the spine, a branch for the two north rows and one for the two south
# rows, and a leaf buffer beside each partition's clock pin: three equal levels to every partition
proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set core [$block getCoreArea]
set spine_x [expr {[ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]] - 1.0}]
set pins {}
foreach iterm $partition_pins {
  lassign [lrange [$iterm getAvgXY] end-1 end] x y
  dict set pins [[$iterm getInst] getName] [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set pin_ys [lsort -real [lmap {name entry} $pins {lindex $entry 2}]]
set middle_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys end]) / 2}]

set root [place_buffer clkbuf_trunk_root $clock_buffer $spine_x $middle_y]
[$root findITerm A] connect $clock_net
set root_net [new_clock_net clknet_trunk_root]
[$root findITerm Y] connect $root_net

foreach side {north south} {
  set side_pins [dict filter $pins script {name entry} {
    expr {$side eq "north" ? [lindex $entry 2] > $middle_y : [lindex $entry 2] < $middle_y}
  }]
  set ys [lmap {name entry} $side_pins {lindex $entry 2}]
  set branch_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set branch [place_buffer clkbuf_trunk_$side $clock_buffer $spine_x $branch_y]
  [$branch findITerm A] connect $root_net
  set branch_net [new_clock_net clknet_trunk_$side]
  [$branch findITerm Y] connect $branch_net
  dict for {name entry} $side_pins {
    lassign $entry iterm x y
    set leaf_x [expr {$x < $spine_x ? $x + 1.0 : $x - 3.0}]
    set leaf [place_buffer clkbuf_trunk_$name BUFx8_ASAP7_75t_L $leaf_x $y]
    [$leaf findITerm A] connect $branch_net
    set leaf_net [new_clock_net clknet_trunk_$name]
    [$leaf findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    puts [format "cts: %s clock pin at %.2f %.2f on %s" $name $x $y [$leaf getName]]
  }
}
detailed_placement
global_connect

# balance
# a partition's registers see its clock pin's arrival plus its own insertion delay, from its view;
# the earlier of the two trees gets buffers at its root until the partitions' registers and the
# spine's registers see the clock within half a buffer's delay (13 ps at ss) or the order turns
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set latency_file [open $partition_dir/sdm_partition_SS.latency]
set partition_insertion [string trim [read $latency_file]]
close $latency_file
set register_tree_inputs {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $root && [$iterm isInputSignal]} {
    lappend register_tree_inputs $iterm
  }
}
if {[llength $register_tree_inputs] != 1} {
  error "cts: core_clk drives [llength $register_tree_inputs] register trees, not one"
}
set register_tree_input [lindex $register_tree_inputs 0]

proc clock_skew {} {
  global partition_pins partition_insertion
  set registers {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "sdm_partition"} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set spine [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set partitions {}
  foreach iterm $partition_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend partitions [expr {[get_property $pin arrival_max_rise] + $partition_insertion}]
  }
  set partition [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]
  puts [format "cts: spine registers at %.1f ps, partition registers at %.1f ps (%.1f to %.1f)" $spine $partition \
    [tcl::mathfunc::min {*}$partitions] [tcl::mathfunc::max {*}$partitions]]
  return [expr {$partition - $spine}]
}

set skew [clock_skew]
set delay_count 0
while {abs($skew) > 13.0 && $delay_count < 24} {
  if {$skew > 0} {
    set sink $register_tree_input
  } else {
    set sink [$root findITerm A]
  }
  lassign [lrange [$sink getAvgXY] end-1 end] x y
  set delay [place_buffer clkbuf_delay_$delay_count BUFx4_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set net [new_clock_net clknet_delay_$delay_count]
  [$delay findITerm A] connect [$sink getNet]
  $sink disconnect
  $sink connect $net
  [$delay findITerm Y] connect $net
  incr delay_count
  detailed_placement
  estimate_parasitics -placement
  set previous $skew
  set skew [clock_skew]
  if {$skew * $previous < 0} {
    break
  }
}
puts [format "cts: %d delay buffers, partitions %.1f ps after the spine" $delay_count $skew]
global_connect
estimate_parasitics -placement

# setup and hold repair at ss and ff
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage cts

# reports
estimate_parasitics -placement
set report $out_dir/cts_timing.rpt
clock_skew
report_clock_skew -digits 1 > $report
report_clock_latency -digits 1 >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary $out_dir/cts_summary.rpt
