source flow/common.tcl

read_stage pdn

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# lanes by column
# lane n belongs to partition n / 2, so the lanes of the west column enter and leave on the west
# half of each edge and those of the east column on the east half
set lanes [llength [get_ports {sym_valid[*]}]]
set lanes_per_partition [expr {$lanes / 8}]
set west_symbols {}
set east_symbols {}
set west_llrs {}
set east_llrs {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set symbols [concat [bits sym_data [expr {28 * $lane}] [expr {28 * $lane + 27}]] "sym_valid\[$lane\]" "sym_start\[$lane\]"]
  set llrs [concat [bits llr_data [expr {60 * $lane}] [expr {60 * $lane + 59}]] "llr_valid\[$lane\]" "llr_start\[$lane\]" \
    [bits llr_window [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
  if {($lane / $lanes_per_partition) % 2 == 0} {
    lappend west_symbols {*}$symbols
    lappend west_llrs {*}$llrs
  } else {
    lappend east_symbols {*}$symbols
    lappend east_llrs {*}$llrs
  }
}

# north edge from west to east: west symbols, clocks and resets, ahb-lite, test, east symbols;
# south edge: west llrs, east llrs
set north [concat $west_symbols {core_clk core_rst_n hclk hresetn} [ports ahb_*] \
  [ports {test_mode scan_en}] [ports {scan_in[*] scan_out[*]}] $east_symbols]
set south [concat $west_llrs $east_llrs]

set all_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend all_ports [$bterm getName]
  }
}
set order [concat $north $south]
if {[llength $order] != [llength $all_ports] || [llength [lsort -unique $order]] != [llength $all_ports]} {
  error "pins: the order lists [llength $order] pins for [llength $all_ports] ports"
}

# places on every fourth m5 track and every third m7 track
set places {}
for {set x [expr {0.012 + 0.048 * ceil(($core_left + 1) / 0.048)}]} {$x < $core_right - 1} {set x [expr {$x + 4 * 0.048}]} {
  lappend places [list $x M5]
}
for {set x [expr {0.016 + 0.064 * ceil(($core_left + 1) / 0.064)}]} {$x < $core_right - 1} {set x [expr {$x + 3 * 0.064}]} {
  lappend places [list $x M7]
}
set places [lsort -real -index 0 $places]

proc spread {names places y} {
  set count [llength $names]
  set step [expr {double([llength $places] - 1) / ($count - 1)}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $places [expr {round($i * $step)}]] x layer
    set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
    place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $y] \
      -pin_size [list $width 0.4] -force_to_die_boundary
  }
}
spread $north $places $die_top
spread $south $places 0
puts "pins: [llength $north] pins on the north edge and [llength $south] on the south edge"

write_stage pins
