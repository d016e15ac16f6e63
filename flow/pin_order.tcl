source flow/common.tcl

# usage: DESIGN=sdm_partition OUT_DIR=build/sdm_partition PIN_ORDER=FILE openroad -exit flow/pin_order.tcl
read_stage final

set block [ord::get_db_block]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } else {
        set edge inside
      }
      lappend pins [list $edge [ord::dbu_to_microns $y] [ord::dbu_to_microns $x] [$bterm getName] \
        [[$box getTechLayer] getName] [string tolower [$bterm getSigType]] [string tolower [$bterm getIoType]]]
    }
  }
}

# signal pins by edge from north to south, then the supply pins
set file [open $::env(PIN_ORDER) w]
puts $file "# pin order of $design, written by flow/pin_order.tcl from the routed database"
puts $file "# edge y_um x_um pin layer use direction"
foreach pin [lsort -real -decreasing -index 1 [lsort -index 0 $pins]] {
  if {[lindex $pin 5] ni {power ground}} {
    puts $file [format "%s %.3f %.3f %s %s %s %s" {*}$pin]
  }
}
foreach pin [lsort -real -decreasing -index 1 $pins] {
  if {[lindex $pin 5] in {power ground}} {
    puts $file [format "%s %.3f %.3f %s %s %s %s" {*}$pin]
  }
}
close $file
