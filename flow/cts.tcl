source flow/common.tcl

read_stage stitch {SS FF}
read_constraints
set_parasitics_model
set_dont_use $dont_use_place

set block [ord::get_db_block]

# clock wires on m5
# the platform's clock wire estimate is 51 ohm/um, m5 has 19
set_wire_rc -clock -layer M5

# memory clock pins off the tree
# the builder would put the memories on a macro tree of their own, clocked well ahead of
# the registers, which costs hold buffers at every memory input; they join the register tree below
set clock_net [$block findNet core_clk]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}

# register tree
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L $clock_buffer] \
  -sink_clustering_enable -repair_clock_nets

# memory clock pins on the nearest leaf of the ungated tree
set gated {}
set pending {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend pending [[$gate findITerm GCLK] getNet]
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set gated [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {[dict exists $gated [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $inst $net]
      break
    }
  }
}
# each memory gets a buffer of its own, fed two levels above the nearest leaf, so that the
# memories' clock pins (25 fF each) load no leaf that also clocks registers; the slower buffer
# then clocks a memory a few ps ahead of its registers, where the memories' 50 ps of hold binds
set db [ord::get_db]
set memory_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set memories {}
foreach iterm $memory_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $memories {
  lassign [lrange [[lindex $iterms 0] getAvgXY] end-1 end] x y
  set nearest ""
  set distance 1e12
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest [lindex $leaf 0]
    }
  }
  set parent [[$nearest findITerm A] getNet]
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$suffix]
  set net [odb::dbNet_create $block clknet_memory_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  # beside the macro's clock pins, legalised below
  $buffer setLocation [expr {int($x) - 2000}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, %.1f um from the nearest leaf" $name [$buffer getName] \
    [$parent getName] [ord::dbu_to_microns $distance]]
}
detailed_placement

# timing with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# setup and hold repair at ss and ff
# the hold margin covers the partition's hold inside the flat top, a few ps worse than alone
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
