source flow/common.tcl

read_stage route {SS FF}
set_parasitics_model
set_dont_use $dont_use_place

set block [ord::get_db_block]
set_design_routing_layers

# parasitics of the routed wires at both corners, from the routing stage's spef
# extraction here would drop the router's patches from the database written below, and a spef
# annotates every corner where extraction fills one
# at the top, nets that the repairs below create or split get placement estimates, as at global
# route; without an estimate they count no wire at all, which let repair_design put a BUFx2 on
# 182 um of the spine's way to a port and leave its load at 396 ps at SS (run 37)
if {$design ne $partition_name} {
  estimate_parasitics -placement
}
read_spef $out_dir/route.spef

# the port budgets count from the register at the mean clock arrival, which is chosen when the
# constraints are read, so they are read on the routed parasitics, as sign-off reads them
set ::clock_tree_built 1
read_constraints
report_worst_slack -max
report_worst_slack -min

# cells and nets as routed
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

# at the top, no m7 track within 0.1 um outside a partition's side edges or 0.3 um inside them
# the partitions' m6 pins and obstructions reach their edges: a via from m7 down to m6 on the
# last track outside an edge left its m6 pad 37 nm from the partition's m6 (runs 37 and 45), and
# one on the first tracks inside an edge put the end of an m6 wire from outside on the
# partition's m6 (three shorts of the 16-lane top, run 57); the router kept both through every
# iteration; m7 runs upright, so the strips take no track that crosses an edge
if {$design ne $partition_name} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set outside [ord::microns_to_dbu 0.1]
  set inside [ord::microns_to_dbu 0.3]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $m7 [expr {[$box xMin] - $outside}] [$box yMin] \
        [expr {[$box xMin] + $inside}] [$box yMax]
      odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $inside}] [$box yMin] \
        [expr {[$box xMax] + $outside}] [$box yMax]
    }
  }
}

# repair on the extracted parasitics
# routed wires can come out longer than their global route, which leaves misses that only a
# repair after routing sees
global_route -start_incremental

# slew, load and fanout on every net
# test_mode is held by case analysis in every mode, which hides its net from repair; its one
# port feeds clock gates across the whole die
# the routing below is redone from the guides, which moves the top's extracted slews by up to
# 1.25 times (99th percentile), so the top repairs to 20% below the limit
# without a margin, repair_design's own wire model also passes spine nets that the spef puts
# over the limit, and leaves them
unset_case_analysis [get_ports test_mode]
if {$design eq $partition_name} {
  repair_design
} else {
  repair_design -slew_margin 20
}
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_pin_swap

# hold
# the top's constraints give the partitions' views their early arrival, so the repair reads the
# paths out of the partitions as flat timing reads them; at a margin of 3 ps, this stage's own
# extraction read +2.3 ps after the reroute and sign-off's -0.5 ps on a path out of a partition
# (run 24 trial), so the top repaired to 8 ps, as the tree and global route stages do, which 45
# endpoints of that routed top needed; the 16-lane top then read +4.7 ps by this stage's own
# extraction and -0.3 ps at sign-off on a path out of a partition (run 37), so the top repairs to
# 12 ps
# the 2-lane partition's reroute below moved its hold at ff by up to 0.7 ps after a repair to 0
# (run 30), so that partition repairs to 4 ps; the 1-lane partition keeps its released setting
if {$design eq "sdm_partition_2lane"} {
  repair_hold -hold_margin 4 -max_buffer_percent 10
} elseif {$design eq $partition_name} {
  repair_hold -max_buffer_percent 10
} else {
  repair_hold -hold_margin 12 -max_buffer_percent 10
}

# only new and resized cells move, so that the other nets keep their wires and guides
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
  puts "eco: detailed placement failed ($message); again with a reach of 200 um"
  detailed_placement -max_displacement 200
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets whose pins changed or moved
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    incr changed
  }
}
global_route -end_incremental
puts "eco: $changed nets changed"

# detailed routing again after any change
# the router stops on a net that still has wires when its guides change, so every signal wire
# goes and the router works from the guides, the unchanged nets' as before
if {$changed > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}

# fill after routing
# plain fill only, since decap cells placed after routing can break spacing to the wires;
# each gap takes fill of its neighbours' threshold voltage, so every flavour is offered
filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement -verbose

# the database and the def before extraction, which drops the router's patches
# a partition's ECO gives its final database; the top's goes on to flow/eco_fix.tcl
set stage [expr {$design eq $partition_name ? "final" : "eco"}]
write_stage $stage
write_def $out_dir/$stage.def

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_spef $out_dir/eco.spef
set report $out_dir/${stage}_timing.rpt
report_clock_skew -digits 1 > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary $out_dir/${stage}_summary.rpt
