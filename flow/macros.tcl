source flow/common.tcl

read_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]
set row_height 0.27

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# sample banks
# a column flush with the west core edge, bank 0 at the north, mirrored so that the
# pins face east; the spare height is shared out as channels of at most 10 um
set banks [macros_of fakeram7_128x64]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_count [llength $banks]
set channel [expr {min(10.0, ($core_height - $bank_count * $bank_height) / ($bank_count - 1))}]
set column_height [expr {$bank_count * $bank_height + ($bank_count - 1) * $channel}]
# the banks are snapped down to the rows, so that snapping their pins up to the m4 tracks keeps
# the top bank inside the core
set y [expr {$core_top - ($core_height - $column_height) / 2 - $bank_height - 0.048}]
foreach bank $banks {
  set y_snapped [expr {$core_bottom + max(0, $row_height * floor(($y - $core_bottom) / $row_height))}]
  place_macro -macro_name [$bank getName] -location [list $core_left $y_snapped] -orientation MY
  puts [format "macros: %s at %.3f %.3f MY" [$bank getName] $core_left $y_snapped]
  set y [expr {$y - $bank_height - $channel}]
}

# forward-metric memories
# east of the collars and read registers, lane 0 in the middle of the north half and
# lane 1 in the middle of the south half, pins east
set collar_width 10.0
set metrics [macros_of fakeregfile_128x64]
set metric_height [ord::dbu_to_microns [[[lindex $metrics 0] getMaster] getHeight]]
set x [expr {$core_left + [snap [expr {$bank_width + $collar_width}] 0.054]}]
set half [expr {$core_height / [llength $metrics]}]
set lane 0
foreach metric $metrics {
  set center [expr {$core_top - ($lane + 0.5) * $half}]
  set y_snapped [expr {$core_bottom + [snap [expr {$center - $metric_height / 2 - $core_bottom}] $row_height]}]
  place_macro -macro_name [$metric getName] -location [list $x $y_snapped] -orientation MY
  puts [format "macros: %s at %.3f %.3f MY" [$metric getName] $x $y_snapped]
  incr lane
}

# halos
# no rows within 2 um of a memory, so that its pins stay reachable on m4, and none in the
# channels between the banks, whose short rows the m5 straps could not reach
cut_rows -halo_width_x 2 -halo_width_y [expr {max(2.0, $channel / 2 + $row_height)}]

write_stage macros
