source flow/common.tcl

read_stage pdn

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# pin order from north to south along the east edge
# a lane port is a scalar when the partition has one lane
set lanes [llength [get_ports sym_valid*]]
proc lane_bit {name lane lanes} {
  return [expr {$lanes == 1 ? $name : "$name\[$lane\]"}]
}
set order {}
set lane_ports {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set lane_ports $lane symbols [concat \
    [bits sym_data [expr {28 * $lane}] [expr {28 * $lane + 27}]] [lane_bit sym_valid $lane $lanes] [lane_bit sym_start $lane $lanes]]
  dict set lane_ports $lane llrs [concat \
    [bits llr_data [expr {60 * $lane}] [expr {60 * $lane + 59}]] [lane_bit llr_valid $lane $lanes] [lane_bit llr_start $lane $lanes] \
    [bits llr_window [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
}
lappend order {*}[dict get $lane_ports 0 symbols] {*}[dict get $lane_ports 0 llrs]
lappend order core_clk core_rst_n
lappend order {*}[lsort -dictionary [ports cfg_*]]
lappend order {*}[lsort -dictionary [ports {bist_* test_mode scan_en scan_in* scan_out*}]]
for {set lane 1} {$lane < $lanes} {incr lane} {
  lappend order {*}[lreverse [dict get $lane_ports $lane llrs]] {*}[lreverse [dict get $lane_ports $lane symbols]]
}
set all_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend all_ports [$bterm getName]
  }
}
if {[llength $order] != [llength $all_ports] || [llength [lsort -unique $order]] != [llength $all_ports]} {
  error "pins: the order lists [llength $order] pins for [llength $all_ports] ports"
}

# places on m4 and m6 tracks
# every fourth m4 track and every third m6 track, m6 kept 0.2 um clear of the bands and
# the supply straps
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend blocked [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend blocked [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
      }
    }
  }
}
set places {}
for {set y [expr {0.012 + 0.048 * ceil(($core_bottom + 1) / 0.048)}]} {$y < $core_top - 1} {set y [expr {$y + 4 * 0.048}]} {
  lappend places [list $y M4]
}
for {set y [expr {0.016 + 0.064 * ceil(($core_bottom + 1) / 0.064)}]} {$y < $core_top - 1} {set y [expr {$y + 3 * 0.064}]} {
  set free 1
  foreach {bottom top} $blocked {
    if {$y > $bottom - 0.2 && $y < $top + 0.2} {
      set free 0
    }
  }
  if {$free} {
    lappend places [list $y M6]
  }
}
set places [lsort -real -decreasing -index 0 $places]

# pins spread evenly over the places, in order
set count [llength $order]
set step [expr {double([llength $places] - 1) / ($count - 1)}]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $places [expr {round($i * $step)}]] y layer
  set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
  place_pin -pin_name [lindex $order $i] -layer $layer -location [list $die_right $y] \
    -pin_size [list 0.4 $width] -force_to_die_boundary
}
puts "pins: $count pins on [llength $places] places of the east edge"

write_stage pins
