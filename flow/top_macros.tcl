source flow/common.tcl

read_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# partitions
# partition p sits in row p / 2 from the north, in the west column when p is even and mirrored
# about the y axis in the east column when odd, so that every partition's pins face the spine
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_name} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set partitions $index $inst
  }
}
set master [[dict get $partitions 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set rows [expr {[dict size $partitions] / 2}]
set row_pitch [expr {8.64 * ceil(($height + 4) / 8.64)}]
set band_height [expr {($core_top - $core_bottom - $rows * $row_pitch + $row_pitch - $height) / 2}]
dict for {index inst} $partitions {
  set row [expr {$index / 2}]
  set y [expr {$core_bottom + $band_height + ($rows - 1 - $row) * $row_pitch}]
  if {$index % 2 == 0} {
    set x $core_left
    set orientation R0
  } else {
    set x [expr {$core_right - $width}]
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# no rows under or beside the partitions, nor in the channels between the rows, which stay
# plain because the partitions have no pins on their north and south edges
set channel [expr {$row_pitch - $height}]
cut_rows -halo_width_x 1 -halo_width_y [expr {$channel / 2 + 0.27}]

write_stage macros
