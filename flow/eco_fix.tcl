source flow/common.tcl

# the last slew and hold misses after the ECO, repaired on the routed database in two rounds
# the ECO repairs on the routing stage's parasitics and then routes every signal net again from
# its guides, after which the 8-lane top had two pins over the slew limit (354 and 324 ps at SS)
# that its routed database had not had (run 48). A round repairs on the previous stage's own
# extraction, which read those pins as sign-off did to within 0.1 ps, and routes only the nets
# whose pins changed or moved, so every other wire stays as the previous stage left it.
# The first round (ECO_FROM=eco, ECO_TO=eco_fix) repairs after the ECO. Its new nets are repaired
# on the placement estimate, which reads a long net on m2 and m3 far below its routed value: on
# the 16-lane top, net3524 (a BUFx16f driving 148 um down the spine on m3) read 161 ps there and
# 333 ps on the round's extraction, one of the two pins over the limit that the round left (run 61).
# The second round (ECO_FROM=eco_fix, ECO_TO=final) repairs those on the first round's extraction.
# A round with nothing to repair writes the database as the previous stage left it. The partitions
# end at the ECO.

set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
if {[list $eco_from $eco_to] ni {{eco eco_fix} {eco_fix final}}} {
  error "eco_fix: no round from $eco_from to $eco_to"
}

# a router report left by an earlier run of this round would be read by the next round
file delete -force $out_dir/${eco_to}_drc.rpt
read_stage $eco_from {SS FF}
set_parasitics_model
set_dont_use $dont_use_place

set block [ord::get_db_block]
if {$design eq $partition_name} {
  error "eco_fix: the partitions end at the ECO"
}
set_design_routing_layers

# new and split nets get placement estimates, the routed ones the ECO's extraction
estimate_parasitics -placement
read_spef $out_dir/[dict get {eco eco.spef eco_fix eco_fix_round.spef} $eco_from]
set ::clock_tree_built 1
read_constraints
report_worst_slack -max
report_worst_slack -min
set split_pins {}
if {$eco_to eq "final"} {
  source flow/eco_split.tcl
  set split_pins [split_find $block]
}

# cells and nets as the ECO left them
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $terms]
}
set signatures {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set cells_before [llength [$block getInsts]]

# slew and hold, with the top's margins in the ECO
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_hold -hold_margin 12 -max_buffer_percent 10

# long wires that read over the slew limit on the first round's extraction get a buffer halfway
# (flow/eco_split.tcl, the final round only)
set split_buffers {}
if {$eco_to eq "final"} {
  set split_buffers [split_apply $block $split_pins]
}

# what changed
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed_cells
  }
}
puts "eco_fix: $changed_cells cells added or resized"

# nets that the previous router left with violations are routed again as well, which cleared two
# shorts at a partition's pin in the band of the 16-lane top (run 46)
# a stage writes its router's report only when it routed; otherwise the report of the last stage
# that routed stands
set violating {}
set drc_candidates [dict get {eco {eco_drc.rpt route_drc.rpt} eco_fix {eco_fix_drc.rpt eco_drc.rpt route_drc.rpt}} $eco_from]
set drc_path ""
foreach candidate $drc_candidates {
  if {[file exists $out_dir/$candidate]} {
    set drc_path $out_dir/$candidate
    break
  }
}
if {$drc_path eq ""} {
  error "eco_fix: no router report among $drc_candidates"
}
set drc_file [open $drc_path]
foreach line [split [read $drc_file] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $violating} {
      lappend violating $name
    }
  }
}
close $drc_file
puts "eco_fix: [llength $violating] nets with router violations"

if {$changed_cells > 0 || [llength $violating] > 0} {
  # only new and resized cells move; the fill goes and comes back around them
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # repair_design can put a buffer of a net that crosses a partition over the partition, where no
  # row lies within the placer's default reach (500 sites and 100 rows, about 27 um); the 16-lane
  # top's ECO stopped on one such buffer (run 57), so a placement that fails is tried once more
  # with a reach of 200 um, more than a partition's width; a placement that succeeds at first is
  # as before
  if {[catch {detailed_placement} message]} {
    puts "eco_fix: detailed placement failed ($message); again with a reach of 200 um"
    detailed_placement -max_displacement 200
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  if {$eco_to eq "final"} {
    split_check $split_buffers
  }

  # nets whose pins changed or moved lose their wires; the router routes them and keeps the rest
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      lappend changed $net
    }
  }
  foreach name $violating {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_fix: the router's report names a net $name that the database does not hold"
    }
    if {$net ni $changed} {
      lappend changed $net
    }
  }
  puts "eco_fix: [llength $changed] nets changed"
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/${eco_to}_drc.rpt -drc_report_iter_step 5 -verbose 1

  filler_placement {FILLER*_ASAP7_75t_*}
  global_connect
  check_placement -verbose
} else {
  global_route -end_incremental
  puts "eco_fix: nothing to repair, the database is written as $eco_from left it"
}

write_stage $eco_to
if {$eco_to eq "final"} {
  write_def $out_dir/final.def
}

# timing on extracted parasitics, which the next round reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${eco_to}_round.spef
read_spef $out_dir/${eco_to}_round.spef
set report $out_dir/${eco_to}_timing.rpt
report_clock_skew -digits 1 > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary $out_dir/${eco_to}_summary.rpt
