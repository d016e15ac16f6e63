# long wires over the slew limit, split in the top's final repair round (flow/eco_fix.tcl)
# repair_design buffers a net by its own wire model, which read net3524 of the 16-lane top (a
# BUFx16f driving 148 um on m3) as within the limit while the first round's extraction and sign-off
# read 333 ps; a final round without this step left that pin as it was (run 64). It also split
# net15252 there with a buffer that left most of the wire behind it, whose pin then read 331 ps.
# split_find takes, on the first round's extraction and before any repair of this round, each input
# pin of a net with a half-perimeter of 50 um or more that reads over 90% of the kit's input slew
# limit of 320 ps. After this round's repair, split_apply gives each such pin a BUFx12f halfway along
# an L-shaped path from the pin's driver as it then stands, at the point nearest the middle that
# lies outside every macro, which halves the wire behind the pin; a pin whose driver now stands
# within 30 um is left, since the repair has shortened its wire. split_check fails when
# legalisation moved a buffer more than 20 um from its point. Each step fails on a pin that has no
# single driver.

proc split_find {block} {
  set limit [expr {0.9 * 320.0}]
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set box [$net getTermBBox]
    if {$box eq "NULL" || [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]] < 50} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        lappend pins [list $name $slew]
        puts [format "eco_split: %s reads %.1f ps on the extraction" $name $slew]
      }
    }
  }
  puts "eco_split: [llength $pins] pins over [format %.0f $limit] ps"
  return $pins
}

proc split_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc split_outside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
      return 0
    }
  }
  return 1
}

proc split_driver {iterm name} {
  set drivers {}
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      lappend drivers $candidate
    }
  }
  if {[llength $drivers] != 1} {
    error "eco_split: $name is on a net with [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc split_apply {block pins} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  set buffers {}
  foreach entry $pins {
    lassign $entry name slew
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
      error "eco_split: $name is gone after the repair"
    }
    set iterm [$inst findITerm [file tail $name]]
    lassign [split_center [split_driver $iterm $name]] x0 y0
    lassign [split_center $iterm] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length < 30.0} {
      puts [format "eco_split: %s is %.1f um from its driver after the repair, left" $name $length]
      continue
    }
    # both L-shaped paths, sampled every 0.5 um
    set best ""
    set best_distance 1e9
    foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
      lassign $corner cx cy
      set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
      set rest [expr {$length - $first}]
      for {set step 0.0} {$step <= $length} {set step [expr {$step + 0.5}]} {
        if {$step <= $first} {
          set fraction [expr {$first > 0 ? $step / $first : 0.0}]
          set px [expr {$x0 + ($cx - $x0) * $fraction}]
          set py [expr {$y0 + ($cy - $y0) * $fraction}]
        } else {
          set fraction [expr {$rest > 0 ? ($step - $first) / $rest : 0.0}]
          set px [expr {$cx + ($x1 - $cx) * $fraction}]
          set py [expr {$cy + ($y1 - $cy) * $fraction}]
        }
        set distance [expr {abs($step - $length / 2.0)}]
        if {$distance < $best_distance && [split_outside $px $py $boxes]} {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "eco_split: no point outside the macros between $name and its driver"
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $name] -location $best \
      -buffer_name slew_split_[llength $buffers] -net_name slew_split_net_[llength $buffers]
    set buffer [[split_driver $iterm $name] getInst]
    if {[[$buffer getMaster] getName] ne "BUFx12f_ASAP7_75t_R"} {
      error "eco_split: no new buffer drives $name after insert_buffer"
    }
    lappend buffers [list $buffer $best]
    puts [format "eco_split: %s (%.1f ps) is %.1f um from its driver; %s at (%.2f, %.2f) um" $name $slew \
      $length [$buffer getName] {*}$best]
  }
  puts "eco_split: [llength $buffers] long wires split"
  return $buffers
}

proc split_check {buffers} {
  foreach entry $buffers {
    lassign $entry buffer point
    lassign [$buffer getLocation] bx by
    set moved [expr {abs([ord::dbu_to_microns $bx] - [lindex $point 0]) + abs([ord::dbu_to_microns $by] - [lindex $point 1])}]
    puts [format "eco_split: %s legalised %.1f um from its point" [$buffer getName] $moved]
    if {$moved > 20.0} {
      error "eco_split: legalisation moved [$buffer getName] [format %.1f $moved] um from its point"
    }
  }
}
