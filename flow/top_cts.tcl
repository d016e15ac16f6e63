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

# clock entry
# the port's driver reaches only a buffer beside the port, and repeaters at most 90 um apart carry
# the clock down the spine to the trunk's root in its middle, where the register tree and the
# partition trunk part; the port's driver alone took 150 ps over this wire at ss, with 440 ps of
# slew, and the two trees then shared nothing but the port
set entry_buffer BUFx16f_ASAP7_75t_L
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [expr {[ord::dbu_to_microns [$core yMax]] - 1.0}]
set across [expr {abs($spine_x - $port_x)}]
set entry_length [expr {$across + abs($port_y - $middle_y)}]
set repeater_count [expr {int(ceil($entry_length / 90.0))}]
set register_pins [$clock_net getITerms]
set driver_net $clock_net
for {set index 0} {$index <= $repeater_count} {incr index} {
  set distance [expr {$entry_length * $index / $repeater_count}]
  if {$distance <= $across} {
    set x [expr {$port_x + ($spine_x > $port_x ? $distance : -$distance)}]
    set y $port_y
  } else {
    set x $spine_x
    set y [expr {$port_y - ($distance - $across)}]
  }
  set name [expr {$index < $repeater_count ? "clkbuf_entry_$index" : "clkbuf_trunk_root"}]
  set repeater [place_buffer $name $entry_buffer $x $y]
  [$repeater findITerm A] connect $driver_net
  set driver_net [new_clock_net [string map {clkbuf clknet} $name]]
  [$repeater findITerm Y] connect $driver_net
}
set root_net $driver_net
foreach iterm $register_pins {
  $iterm disconnect
  $iterm connect $root_net
}
puts [format "cts: clock entry of %.0f um with %d repeaters" $entry_length $repeater_count]

# register trees of core_clk and hclk
# two levels of sink clusters keep the wires from the tree's last level to the leaf buffers
# short; with one, they spread the spine's registers over 90 ps at ss; dummy loads are left out,
# since their 369 cells moved hold and setup by under 2 ps
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L $clock_buffer] \
  -clk_nets [list [$root_net getName] hclk] -sink_clustering_enable -sink_clustering_levels 2 -dont_use_dummy_load \
  -repair_clock_nets
set register_tree_inputs {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_tree_inputs $iterm
  }
}
if {[llength $register_tree_inputs] != 1} {
  error "cts: core_clk drives [llength $register_tree_inputs] register trees, not one"
}

# partition trunk
# the root in the middle of the spine, a branch for the two north rows and one for the two south
# rows, and a leaf buffer beside each partition's clock pin: three equal levels to every partition
set branch_pins {}
foreach side {north south} {
  set side_pins [dict filter $pins script {name entry} {
    expr {$side eq "north" ? [lindex $entry 2] > $middle_y : [lindex $entry 2] < $middle_y}
  }]
  set ys [lmap {name entry} $side_pins {lindex $entry 2}]
  set branch_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set branch [place_buffer clkbuf_trunk_$side $entry_buffer $spine_x $branch_y]
  [$branch findITerm A] connect $root_net
  lappend branch_pins [$branch findITerm A]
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
# a partition's registers see its clock pin's arrival plus its own insertion delay, from its view
# of each corner; one of the two trees gets buffers at its root until the mean of the ss and ff
# differences between the partitions' registers and the spine's is within 13 ps of the target
# below, about half a buffer's delay at ss, or passes it; parasitics come first, because the port
# budgets' reference register is chosen when the constraints are read
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
foreach corner {SS FF} {
  set latency_file [open $partition_dir/${partition_name}_$corner.latency]
  dict set partition_insertion $corner [string trim [read $latency_file]]
  close $latency_file
}

# late arrival of the rising clock at a pin, in ps, for each corner
proc late_arrival {pin} {
  set arrivals {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$clock eq "core_clk" && $edge eq "rise"} {
      dict set arrivals $corner [expr {$time * 1e12}]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc clock_skew {} {
  global partition_pins partition_insertion partition_name
  report_worst_slack -max > /dev/null
  set spine {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $partition_name} {
      dict for {corner time} [late_arrival $pin] {
        dict lappend spine $corner $time
      }
    }
  }
  set partitions {}
  foreach iterm $partition_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict for {corner time} [late_arrival $pin] {
      dict lappend partitions $corner [expr {$time + [dict get $partition_insertion $corner]}]
    }
  }
  set skews {}
  foreach corner {SS FF} {
    set spine_mean [mean [dict get $spine $corner]]
    set partition_mean [mean [dict get $partitions $corner]]
    puts [format "cts: %s spine registers at %.1f ps, partition registers at %.1f ps (%.1f to %.1f)" $corner \
      $spine_mean $partition_mean [tcl::mathfunc::min {*}[dict get $partitions $corner]] \
      [tcl::mathfunc::max {*}[dict get $partitions $corner]]]
    lappend skews [expr {$partition_mean - $spine_mean}]
  }
  return [mean $skews]
}

# the partitions' registers are aimed 10 ps after the spine's: the paths out of the partitions
# are the crossings that are short at ff, since their views' early derate is 0.895 where the
# cells' is 0.95, while every path into a partition kept over 30 ps of hold slack at ff with the
# two trees 2 ps apart there (run 22 trial)
set skew_target 10.0
set skew [clock_skew]
set delay_count 0
while {abs($skew - $skew_target) > 13.0 && $delay_count < 24} {
  set sinks [expr {$skew > $skew_target ? $register_tree_inputs : $branch_pins}]
  lassign [lrange [[lindex $sinks 0] getAvgXY] end-1 end] x y
  set delay [place_buffer clkbuf_delay_$delay_count BUFx4_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set net [new_clock_net clknet_delay_$delay_count]
  [$delay findITerm A] connect [[lindex $sinks 0] getNet]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  [$delay findITerm Y] connect $net
  incr delay_count
  detailed_placement
  estimate_parasitics -placement
  set previous $skew
  set skew [clock_skew]
  if {($skew - $skew_target) * ($previous - $skew_target) < 0} {
    break
  }
}
puts [format "cts: %d delay buffers, partitions %.1f ps after the spine (target %.1f)" $delay_count $skew $skew_target]
global_connect
estimate_parasitics -placement

# setup and hold repair at ss and ff
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_hold -hold_margin 8 -max_buffer_percent 40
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
