source flow/common.tcl

read_stage scan
read_constraints

# outline from the synthesized area: 52% utilization, width to height 1.3 to 1
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / 0.52}]

# the width is a multiple of 1.728 um, where the site and the vertical tracks meet
# again, so that a copy mirrored about the y axis stays on the top's tracks
set row_height 0.27
set margin 1.08
set core_height [expr {sqrt($core_area / 1.3)}]
set core_height [expr {2 * $row_height * round($core_height / (2 * $row_height))}]

# height from the top's row pitch
# the top stacks the rows at 8.64 um times ceil((height + 4) / 8.64), so a height that would leave
# a plain channel over 10 um between rows moves to the nearer height that leaves 10 um, or 4 um
# under the pitch below, and the width follows from the area
set pitch [expr {8.64 * ceil(($core_height + 2 * $margin + 4) / 8.64)}]
set channel [expr {$pitch - $core_height - 2 * $margin}]
if {$channel > 10.0} {
  set raised [expr {2 * $row_height * ceil(($pitch - 10.0 - 2 * $margin) / (2 * $row_height))}]
  set lowered [expr {2 * $row_height * floor(($pitch - 8.64 - 4 - 2 * $margin) / (2 * $row_height))}]
  set core_height [expr {$raised - $core_height < $core_height - $lowered ? $raised : $lowered}]
  puts [format "floorplan: a channel of %.2f um at the top, core height moved to %.3f um" $channel $core_height]
}
set die_width [expr {1.728 * round(($core_area / $core_height + 2 * $margin) / 1.728)}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) * 1e-3}]
set placed_core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / $placed_core_area}]]

# m6 bands for chip buses
# at least one third of the m6 tracks in horizontal bands, one in the middle of each slice of
# about 16 um, each of whole tracks and rounded up, blocked on m6 over the whole width; signals,
# pins and straps of the partition avoid them
set m6 [[ord::get_db_tech] findLayer M6]
set tracks 0
foreach y [[$block findTrackGrid $m6] getGridY] {
  if {$y > 0 && $y < [ord::microns_to_dbu $die_height]} {
    incr tracks
  }
}
set slices [expr {max(1, round($die_height / 16.2))}]
set slice [expr {$die_height / $slices}]
set band_tracks [expr {int(ceil($tracks / 3.0 / $slices))}]
set band [expr {0.064 * $band_tracks}]
puts [format "floorplan: %d m6 tracks, %d bands of %d tracks, %d in all" $tracks $slices $band_tracks \
  [expr {$slices * $band_tracks}]]
for {set i 0} {$i < $slices} {incr i} {
  set center [expr {($i + 0.5) * $slice}]
  set bottom [expr {0.064 * round(($center - $band / 2) / 0.064)}]
  odb::dbObstruction_create $block $m6 0 [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu [expr {$bottom + $band}]]
  puts [format "floorplan: m6 band %.3f to %.3f um" $bottom [expr {$bottom + $band}]]
}

write_stage floorplan
