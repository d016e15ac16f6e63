source flow/common.tcl

# usage: DESIGN=frombork_sdm OUT_DIR=build/frombork_sdm CORNER=SS HANDOFF_DIR=build/handoff/frombork_sdm openroad -exit flow/handoff_views.tcl
# the top's views for chip integration, one corner a session, as flow/views.tcl writes the partition's
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
read_views $corner
read_db $out_dir/final.odb

# no port drivers, as in the partition's views: the model would count the driver of the clock port
# into every arc, and the top's constraints set one on every input
rename set_driving_cell unused_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints func
read_spef $out_dir/final.spef

write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib

# insertion delay
# late arrival in ps at the top's own registers, and at the partitions' registers through their clock pins
# and their own insertion delay from the partition's views
set latency_file [open $handoff_dir/${design}_$corner.latency w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne $partition_name && ![string match fake* $master]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  puts $latency_file [format "%s registers %d mean %.1f min %.1f max %.1f" $name [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set partition_handle [open $partition_dir/${partition_name}_$corner.latency]
set partition_latency [string trim [read $partition_handle]]
close $partition_handle
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition_name" *] -filter "name == core_clk"] {
  lappend arrivals [expr {[get_property $pin arrival_max_rise] + $partition_latency}]
}
puts $latency_file [format "core_clk partition_registers %d mean %.1f min %.1f max %.1f" [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $latency_file
puts [exec cat $handoff_dir/${design}_$corner.latency]

if {$corner eq "SS"} {

  # abstract
  # every occupied layer is blocked whole, and the m6 bands, which run across the die at the
  # partitions' band heights and hold no metal of either level, are then opened again
  write_abstract_lef -bloat_occupied_layers $handoff_dir/${design}_blocked.lef
  set die [[ord::get_db_block] getDieArea]
  set bands {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
        error "handoff: m6 band at [ord::dbu_to_microns [$box yMin]] um does not cross the die"
      }
      lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {![llength $bands]} {
    error "handoff: no m6 bands in $design"
  }
  set bands [lsort -real -index 0 $bands]

  set lef_in [open $handoff_dir/${design}_blocked.lef]
  set lef_out [open $handoff_dir/$design.lef w]
  set layer ""
  set obstructions 0
  set opened 0
  while {[gets $lef_in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstructions 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set obstructions 0
    }
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$obstructions && $layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x0 y0 x1 y1]} {
      set bottom $y0
      foreach band $bands {
        lassign $band band_bottom band_top
        if {$band_top <= $y0 || $band_bottom >= $y1} {
          continue
        }
        if {$band_bottom > $bottom} {
          puts $lef_out [format "     RECT  %s %.3f %s %.3f ;" $x0 $bottom $x1 $band_bottom]
        }
        set bottom [expr {max($bottom, $band_top)}]
        incr opened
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
  file delete $handoff_dir/${design}_blocked.lef
  if {$opened != [llength $bands]} {
    error "handoff: $opened of [llength $bands] m6 bands opened in the abstract"
  }

  # the pins that integration joins: every signal port, and the supplies on m9
  set abstract [open $handoff_dir/$design.lef]
  set text [read $abstract]
  close $abstract
  set signal_ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  set signal_pins [regexp -all {USE (?:SIGNAL|CLOCK) ;} $text]
  if {$signal_pins != $signal_ports} {
    error "handoff: $signal_pins signal pins in the abstract for $signal_ports signal ports"
  }
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\\s+DIRECTION \\w+ ;\\s+USE \\w+ ;\\s+PORT\\s+LAYER M9 ;" $text]} {
      error "handoff: no m9 pin of $supply in the abstract"
    }
  }
  puts "handoff: abstract with $signal_pins signal pins, m9 supply pins and [llength $bands] m6 bands open"
}
