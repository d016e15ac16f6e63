source flow/common.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global_place"}]
read_stage $stage
read_constraints
set_parasitics_model
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# unclocked registers and unconstrained endpoints
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  lappend failures "[lindex $problem 0] [lrange $problem 1 10]"
}

# macros: placed, inside the core, on the manufacturing grid, apart, in their designed orientation
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {$design eq $partition_name && [$inst getOrient] ne "MY"} {
    lappend failures "macro $name is [$inst getOrient], not MY with its pins east"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] &&
        [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# cells are not yet on their rows at global placement, so the grid is checked as at the floorplan
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "ci: $failure"
}
if {[llength $failures] > 0} {
  error "ci: [llength $failures] failures on $stage"
}
puts "ci: $stage passed"
