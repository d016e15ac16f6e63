source flow/common.tcl

# one corner a session, and no port drivers: a view written with several corners gets the slow
# clock-to-output, and a driver on the clock port would be counted into every arc
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_views $corner
read_db $out_dir/final.odb
set sdc_port_drivers 0
set ::clock_tree_built 1
read_constraints func
read_spef $out_dir/final.spef

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

# input slew limit
# the model has no max_transition, so the top's repair and checks would not see the slew at the
# partition's inputs; they get the 320 ps of the kit's cells
set lib_file [open $out_dir/${design}_$corner.lib]
set lib_text [read $lib_file]
close $lib_file
if {![regexp {time_unit\s*:\s*"1ps"} $lib_text]} {
  error "views: the timing model is not in ps"
}
set limited {}
set pin ""
foreach line [split $lib_text \n] {
  regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line -> pin
  lappend limited $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {VDD VSS}} {
    lappend limited "${indent}max_transition : 320.0000;"
  }
}
set lib_file [open $out_dir/${design}_$corner.lib w]
puts -nonewline $lib_file [join $limited \n]
close $lib_file

# insertion delay
# the late arrival at the registers from the clock pin, in ps and with the late derate, which the
# top's clock trunk is balanced against
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set latency_file [open $out_dir/${design}_$corner.latency w]
puts $latency_file [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $latency_file
puts [format "views: %d registers at %.1f ps on average at %s" [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $corner]
if {$corner eq "SS"} {

  # abstract
  # the m6 bands stay open in the abstract, since no wire or strap of the partition lies in them
  write_abstract_lef -bloat_occupied_layers $out_dir/${design}_blocked.lef
  set bands {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set bands [lsort -real -index 0 $bands]
  set lef_in [open $out_dir/${design}_blocked.lef]
  set lef_out [open $out_dir/$design.lef w]
  set layer ""
  set obstructions 0
  set pin ""
  while {[gets $lef_in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstructions 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set obstructions 0
    }
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      set layer $name
    }
    # supply straps as segments of one m5 pitch, where the partition's m5 straps feed them, so that
    # the top's grid analysis spreads the partition's current along each strap and not at its middle
    if {$pin in {VDD VSS} && $layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x0 y0 x1 y1]} {
      set segment 5.4
      set count [expr {max(1, round(($x1 - $x0) / $segment))}]
      for {set index 0} {$index < $count} {incr index} {
        set left [expr {$x0 + $index * $segment}]
        set right [expr {$index == $count - 1 ? $x1 : $left + $segment}]
        puts $lef_out [format "        RECT  %.3f %s %.3f %s ;" $left $y0 $right $y1]
      }
      continue
    }
    if {$obstructions && $layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x0 y0 x1 y1]} {
      set bottom $y0
      foreach band $bands {
        lassign $band band_bottom band_top
        if {min($y1, $band_bottom) > $bottom} {
          puts $lef_out [format "     RECT  %s %.3f %s %.3f ;" $x0 $bottom $x1 [expr {min($y1, $band_bottom)}]]
        }
        set bottom [expr {max($bottom, $band_top)}]
      }
      if {$bottom < $y1} {
        puts $lef_out [format "     RECT  %s %.3f %s %s ;" $x0 $bottom $x1 $y1]
      }
      continue
    }
    puts $lef_out $line
  }
  close $lef_in
  close $lef_out
  puts "views: abstract with [llength $bands] m6 bands open"
}
