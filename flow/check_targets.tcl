source flow/common.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
read_stage $stage

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set partition [expr {$design eq $partition_name}]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# outline: 52% of cells and macros at the floorplan, 1.3 to 1
set cell_area 0
set macro_area 0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* [$master getName]]} {
    incr flops
  } elseif {[string match DFF* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "targets: core %.2f x %.2f um, aspect %.3f, utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
  $core_width $core_height $aspect [expr {100 * $utilization}] $cell_area $macro_area]
if {$partition} {
  if {abs($aspect - 1.3) > 0.03} {
    lappend failures [format "aspect %.3f, not 1.3" $aspect]
  }
  # placement adds taps, scan and repair to the 52% of the floorplan
  if {$utilization < 0.50 || $utilization > 0.62} {
    lappend failures [format "utilization %.1f%%, outside 50 to 62%%" [expr {100 * $utilization}]]
  }
}

# scan: every flop a scan flop, chains within 1,200 flops
if {[llength $plain_flops] > 0} {
  lappend failures "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
}
set chains [expr {$partition ? 7 : 8}]
set longest [expr {int(ceil(double($flops) / $chains))}]
puts "targets: $flops scan flops on $chains chains, at least $longest a chain"
if {$longest > 1200} {
  lappend failures "$flops scan flops need chains of $longest, over 1,200"
}

# routing layers: every routing stage takes them from platform.tcl's one setting, which must stay
# within m6 in a partition and m7 at the top, and no flow script sets its own
set layer_limit [expr {$partition ? "M6" : "M7"}]
foreach what {signal clock} {
  lassign [design_routing_layers $what] bottom_layer top_layer
  puts "targets: $what routing $bottom_layer to $top_layer"
  if {![regexp {^M([0-9])$} $top_layer -> top_level] || ![regexp {^M([0-9])$} $bottom_layer -> bottom_level]} {
    lappend failures "$what routing layers $bottom_layer to $top_layer are not metal layers"
  } elseif {$top_level > [string range $layer_limit 1 end] || $bottom_level < 2} {
    lappend failures "$what routing reaches $bottom_layer to $top_layer, outside M2 to $layer_limit"
  }
}
foreach script [glob flow/*.tcl] {
  set file [open $script]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*set_routing_layers\M} $line] && $script ne "flow/common.tcl"} {
      lappend failures "$script line $number sets routing layers of its own"
    }
  }
  close $file
}

# m6 bands for chip buses
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
# at least one third of the m6 tracks over the partition, or over each partition of the top, lie
# in bands
set m6_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]
proc band_tracks {bottom top} {
  global m6_tracks bands
  set all 0
  set banded 0
  foreach y $m6_tracks {
    if {$y > $bottom && $y < $top} {
      incr all
      foreach band $bands {
        if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
          incr banded
          break
        }
      }
    }
  }
  return [list $all $banded]
}
if {[llength $bands] == 0} {
  lappend failures "no m6 band crosses the die"
}
set areas {}
if {$partition} {
  lappend areas [list $design [$die yMin] [$die yMax]]
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend areas [list [$inst getName] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
  }
  if {[llength $areas] == 0} {
    lappend failures "no partition is placed"
  }
}
foreach area $areas {
  lassign $area name bottom top
  lassign [band_tracks $bottom $top] all banded
  puts [format "targets: m6 bands over %s: %d of %d tracks" $name $banded $all]
  if {$all == 0 || 3 * $banded < $all} {
    lappend failures [format "m6 bands over %s hold %d of %d tracks, under a third" $name $banded $all]
  }
}

# pins: sides and layers
set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$partition} {
        if {[$box xMax] != [$die xMax]} {
          lappend failures "pin $name is not on the east edge"
        }
        if {$layer ni {M4 M6}} {
          lappend failures "pin $name is on $layer, not M4 or M6"
        }
        if {$layer eq "M6"} {
          foreach band $bands {
            if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
              lappend failures "pin $name lies in an m6 band"
            }
          }
        }
      } else {
        if {$layer ni {M5 M7}} {
          lappend failures "pin $name is on $layer, not M5 or M7"
        }
        set edge [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "other")}]
        if {[string match llr_* $name] && $edge ne "south"} {
          lappend failures "pin $name is not on the south edge"
        }
        if {![string match llr_* $name] && $edge ne "north"} {
          lappend failures "pin $name is not on the north edge"
        }
      }
    }
  }
}

# macros: partition banks flush west in one column, channels at most 10 um, all mirrored with pins east
if {$partition} {
  set banks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ne "MY"} {
      lappend failures "macro [$inst getName] is [$inst getOrient], not MY"
    }
    if {$master eq "fakeram7_128x64"} {
      set box [$inst getBBox]
      if {[$box xMin] != [$core xMin]} {
        lappend failures "bank [$inst getName] is not flush with the west core edge"
      }
      lappend banks [list [$box yMin] [$box yMax]]
    }
  }
  set banks [lsort -integer -index 0 $banks]
  for {set i 1} {$i < [llength $banks]} {incr i} {
    set channel [um [expr {[lindex $banks $i 0] - [lindex $banks [expr {$i - 1}] 1]}]]
    if {$channel > 10.0} {
      lappend failures [format "channel of %.2f um between banks, over 10 um" $channel]
    }
  }
} else {
  # top: eight partitions in two columns, the east column mirrored, rows at most 10 um apart
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_name} {
      continue
    }
    regexp {u_part([0-9]+)} [$inst getName] -> index
    set expected [expr {$index % 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend failures "[$inst getName] is [$inst getOrient], not $expected"
    }
    dict lappend rows [expr {$index / 2}] [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
  if {[dict size $rows] != 4} {
    lappend failures "[dict size $rows] partition rows, not 4"
  }
  for {set row 1} {$row < [dict size $rows]} {incr row} {
    set channel [um [expr {[lindex [dict get $rows [expr {$row - 1}]] 0] - [lindex [dict get $rows $row] 1]}]]
    if {$channel > 10.0 || $channel < 0} {
      lappend failures [format "channel of %.2f um between rows %d and %d" $channel [expr {$row - 1}] $row]
    }
  }
}

foreach failure [lrange [lsort -unique $failures] 0 49] {
  puts "targets: $failure"
}
if {[llength $failures] > 0} {
  error "targets: [llength [lsort -unique $failures]] misses on $design $stage"
}
puts "targets: $design $stage meets the floorplan and scan targets"
