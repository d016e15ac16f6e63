source flow/common.tcl

# usage: DESIGN=frombork_sdm OUT_DIR=build/frombork_sdm MODE=func SDC_OUT=FILE openroad -exit flow/handoff_sdc.tcl
# writes the level's constraints for one mode as plain sdc, with every budget resolved to a number
set mode $::env(MODE)
set sdc_out $::env(SDC_OUT)
set corners {SS FF TT}
read_views $corners
read_db $out_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}

# recorder
# each sdc command that the constraints run in this mode is kept with the arguments that the timer got and
# with the file and line that it came from, whose comments then go with it
set sdc_commands {create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_propagated_clock set_case_analysis set_disable_timing set_false_path set_multicycle_path
  set_max_delay set_min_delay set_input_delay set_output_delay set_driving_cell set_drive set_input_transition set_load
  set_max_transition set_max_capacitance set_max_fanout set_timing_derate set_sense group_path}
set recorded {}
foreach command $sdc_commands {
  rename $command recorded_$command
  proc $command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    if {[dict get $frame type] ne "source"} {
      error "handoff: COMMAND called from outside a constraint file"
    }
    lappend ::recorded [list [dict get $frame file] [dict get $frame line] COMMAND $args]
    uplevel 1 [linsert $args 0 recorded_COMMAND]
  }]
}

# constraints as sign-off reads them, sourced rather than read, so that each command keeps its line
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set sdc_files [lmap file [list constraints/$constraint_name.sdc constraints/${constraint_name}_scan.sdc] {file normalize $file}]
foreach file $sdc_files {
  source $file
}
if {![llength $recorded]} {
  error "handoff: no constraints recorded in mode $mode"
}

# objects as sdc queries
# a whole bus is named by its base, other ports bit by bit
proc port_query {ports} {
  set buses {}
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict lappend buses $base $name
    } else {
      lappend names $name
    }
  }
  dict for {base bits} $buses {
    if {[llength $bits] == [llength [get_ports -quiet "$base\[*\]"]]} {
      lappend names "$base\[*\]"
    } else {
      lappend names {*}[lsort -dictionary $bits]
    }
  }
  return "\[get_ports {[join $names]}\]"
}

proc object_query {objects} {
  set types {}
  foreach object $objects {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
      return ""
    }
    lappend types $type
  }
  set types [lsort -unique $types]
  if {[llength $types] != 1} {
    error "handoff: mixed objects $types in one argument"
  }
  switch $types {
    Port {
      return [port_query $objects]
    }
    Pin {
      set names [lmap pin $objects {get_full_name $pin}]
      return "\[get_pins {[join $names]}\]"
    }
    Clock {
      set names [lmap clock $objects {get_name $clock}]
      return "\[get_clocks {[join $names]}\]"
    }
    LibertyCell {
      set names [lsort -unique [lmap cell $objects {string cat */ [get_name $cell]}]]
      return "\[get_lib_cells {[join $names]}\]"
    }
    default {
      error "handoff: no query for objects of type $types"
    }
  }
}

proc render {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    set query [expr {[llength $argument] ? [object_query $argument] : ""}]
    if {$query ne ""} {
      lappend words $query
    } elseif {[string is double -strict $argument]} {
      lappend words [format %.10g $argument]
    } elseif {[regexp {^[-\w.*]+$} $argument]} {
      lappend words $argument
    } else {
      lappend words "{$argument}"
    }
  }
  return [join $words]
}

# comments
# a command takes the comment block right above it, and those above each block that holds it; a comment at the
# head of a section goes out with the first command after it, unless the section only holds a condition
# that this mode skips
foreach file $sdc_files {
  set handle [open $file]
  set source_lines($file) [split [read $handle] \n]
  close $handle
}

proc indent {line} {
  return [expr {[string length $line] - [string length [string trimleft $line]]}]
}

proc comment_block {file last} {
  upvar #0 source_lines($file) lines
  set first $last
  while {$first > 0 && [string match "#*" [string trim [lindex $lines [expr {$first - 2}]]]]} {
    incr first -1
  }
  return [list $first $last]
}

proc enclosing_comments {file line} {
  upvar #0 source_lines($file) lines
  set blocks {}
  set depth [indent [lindex $lines [expr {$line - 1}]]]
  if {$line > 1} {
    set above [expr {$line - 1}]
    if {[string match "#*" [string trim [lindex $lines [expr {$above - 1}]]]]} {
      lappend blocks [comment_block $file $above]
    }
  }
  for {set number [expr {$line - 1}]} {$number >= 1 && $depth > 0} {incr number -1} {
    set text [lindex $lines [expr {$number - 1}]]
    if {[string trim $text] eq "" || [string match "#*" [string trim $text]] || [indent $text] >= $depth} {
      continue
    }
    set depth [indent $text]
    if {$number > 1 && [string match "#*" [string trim [lindex $lines [expr {$number - 2}]]]]} {
      lappend blocks [comment_block $file [expr {$number - 1}]]
    }
  }
  return [lreverse $blocks]
}

proc section_comments {file from to} {
  upvar #0 source_lines($file) lines
  set blocks {}
  for {set number $from} {$number < $to} {incr number} {
    if {![string match "#*" [lindex $lines [expr {$number - 1}]]] || [string match "#*" [lindex $lines [expr {$number - 2}]]]} {
      continue
    }
    set last $number
    while {[string match "#*" [lindex $lines $last]]} {
      incr last
    }
    set conditional 0
    for {set next [expr {$last + 1}]} {$next < $to} {incr next} {
      set code [lindex $lines [expr {$next - 1}]]
      if {[string match "#*" $code]} {
        break
      }
      if {[regexp {^(if|switch)\s} $code]} {
        set conditional 1
      }
    }
    if {$next >= $to || !$conditional} {
      lappend blocks [list $number $last]
    }
  }
  return $blocks
}

# mean clock arrival at the registers, which the port budgets count from
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set figures {}
  foreach corner $corners {
    lappend figures [format "%s %.1f" $corner [mean_clock_arrival $name $corner]]
  }
  lappend arrivals "$name [join $figures {, }]"
}

# output
set handle [open $sdc_out w]
puts $handle "# $design, mode $mode: written by flow/handoff_sdc.tcl from constraints/$constraint_name.sdc and constraints/${constraint_name}_scan.sdc on the routed database"
puts $handle "# times in ps and loads in fF, the units of the kit's liberty"
set written {}
set position {}
set clocks_done 0
foreach entry $recorded {
  lassign $entry file line command arguments
  if {!$clocks_done && $command ni {create_clock set_clock_uncertainty}} {
    set clocks_done 1
    puts $handle ""
    puts $handle "# the clocks are propagated through the level's own tree, and each port delay counts from the clock"
    puts $handle "# pin of the register whose arrival is nearest the mean at every corner; the mean arrivals in ps:"
    foreach text $arrivals {
      puts $handle "#   $text"
    }
    puts $handle "set_propagated_clock \[all_clocks\]"
  }
  if {![dict exists $position $file]} {
    dict set position $file 1
  }
  set blocks [section_comments $file [dict get $position $file] $line]
  lappend blocks {*}[enclosing_comments $file $line]
  dict set position $file [expr {$line + 1}]
  foreach block $blocks {
    lassign $block first last
    if {"$file:$first" in $written} {
      continue
    }
    lappend written "$file:$first"
    puts $handle ""
    foreach text [lrange $source_lines($file) [expr {$first - 1}] [expr {$last - 1}]] {
      puts $handle [string trim $text]
    }
  }
  puts $handle [render $command $arguments]
}
close $handle
puts "handoff: $sdc_out, [llength $recorded] commands in mode $mode"
