source flow/common.tcl

read_stage scan
read_constraints

# the partition and its m6 bands, from its own placed database
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $partition_dir/place.odb
set partition_block [[$partition_db getChip] getBlock]
set partition_die [$partition_block getDieArea]
set partition_width [ord::dbu_to_microns [$partition_die dx]]
set partition_height [ord::dbu_to_microns [$partition_die dy]]
set bands {}
foreach obstruction [$partition_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
odb::dbDatabase_destroy $partition_db

# spine logic area
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * 1e-6}]
  }
}

# outline
# two columns of four rows with a 40 um spine between them; the row pitch is a multiple of
# 8.64 um, where the rows and the m4 and m6 tracks meet again, with a channel of 4 to 10 um;
# the north band takes the port registers, register file, bist controller and test ports, and
# the south band the llr port registers, each sized for half of the spine's cells at 50%
set margin 2.16
set spine 40.0
set rows 4
set row_pitch [expr {8.64 * ceil(($partition_height + 4) / 8.64)}]
set channel [expr {$row_pitch - $partition_height}]
if {$channel > 10.0} {
  error [format "floorplan: a plain channel of %.2f um between the rows, over 10 um; the partition's height must follow the row pitch" $channel]
}
set die_width [expr {1.728 * ceil((2 * $margin + 2 * $partition_width + $spine) / 1.728)}]

# east column against the global router's cells
# the router's cells are 0.57 um wide (fifteen m2 tracks) from the die's origin, and it reaches a
# pin of a mirrored partition from the cell that holds the pin's middle, 0.2 um inside the edge; a
# cell wholly inside the partition passes one wire toward the spine, so the spine widens in steps of
# 1.728 um until the east column's edge lies within the first 0.37 um of a cell (at 0.516 um, the
# 16-lane trial of run 29 overflowed by 613 on m6 along that edge; at 0, none)
set routing_cell 0.57
while {fmod($die_width - $margin - $partition_width, $routing_cell) > 0.37} {
  set die_width [expr {$die_width + 1.728}]
}
set core_width [expr {$die_width - 2 * $margin}]
set band_height [expr {max(15.0, 0.5 * $cell_area / 0.5 / $core_width)}]
set band_height [expr {8.64 * ceil($band_height / 8.64)}]
set die_height [expr {2 * $margin + 2 * $band_height + $rows * $row_pitch - $channel}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: top cells %.1f um2, die %.3f x %.3f um, bands %.2f um, channels %.2f um, spine %.2f um" \
  $cell_area $die_width $die_height $band_height $channel \
  [expr {$die_width - 2 * $margin - 2 * $partition_width}]]

# m6 bands
# the partitions' bands continue across the spine and the channels at the same heights, from
# the west die edge to the east, blocked to the top's signals and straps
set m6 [[ord::get_db_tech] findLayer M6]
for {set row 0} {$row < $rows} {incr row} {
  set row_bottom [expr {$margin + $band_height + ($rows - 1 - $row) * $row_pitch}]
  foreach band $bands {
    lassign $band bottom top
    odb::dbObstruction_create $block $m6 0 [ord::microns_to_dbu [expr {$row_bottom + $bottom}]] \
      [ord::microns_to_dbu $die_width] [ord::microns_to_dbu [expr {$row_bottom + $top}]]
  }
}

write_stage floorplan
