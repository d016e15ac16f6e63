source flow/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FLAT TIMING ERROR: $message"
  exit 1
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}

# spef nets that reach a partition edge: with ports set, the nets that hold a port; otherwise
# the nets that hold a pin of one of the instances named in partitions
proc read_edge_nets {path ports partitions} {
  set names {}
  set nets {}
  set scale {C 1.0 R 1.0}
  set in_map 0
  set block {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[llength $block]} {
      lappend block $line
      if {![string match {\*END*} $line]} {
        continue
      }
      if {$ports && [lsearch -glob $block {\*P *}] >= 0} {
        dict set nets [lindex $block 0] $block
      }
      foreach entry [expr {$ports ? {} : [lsearch -all -inline -glob $block {\*I *}]}] {
        set pin [lindex [regexp -inline -all {\S+} $entry] 1]
        if {[spef_name $names [string range $pin 0 [expr {[string last : $pin] - 1}]]] in $partitions} {
          dict set nets [lindex $block 0] $block
          break
        }
      }
      set block {}
      continue
    }
    set tokens [regexp -inline -all {\S+} $line]
    switch -glob -- [lindex $tokens 0] {
      {\*D_NET} {
        set in_map 0
        set block [list [lindex $tokens 1] $line]
      }
      {\*NAME_MAP} {
        set in_map 1
      }
      {\*C_UNIT} {
        dict set scale C [expr {[lindex $tokens 1] * [dict get {PF 1.0 FF 1e-3} [lindex $tokens 2]]}]
      }
      {\*R_UNIT} {
        dict set scale R [expr {[lindex $tokens 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $tokens 2]]}]
      }
      {\**} {
        if {$in_map && [llength $tokens] == 2} {
          dict set names [lindex $tokens 0] [lindex $tokens 1]
        }
      }
    }
  }
  close $stream
  return [dict create names $names nets $nets scale $scale]
}

proc spef_name {names token} {
  if {[dict exists $names $token]} {
    return [dict get $names $token]
  }
  return $token
}

# one node of a net part: an internal node gets a new number on the joined net, a partition's port
# and the top's pin of that partition become the same joining node, and other pins keep their names
proc joined_node {token} {
  upvar 1 part part joined joined node_names node_names net_name net_name node_count node_count
  set split [string last : $token]
  if {$split < 0} {
    if {[dict get $part prefix] eq ""} {
      return [spef_name [dict get $part names] $token]
    }
    set key [list [dict get $part instance] [string map {\\ {}} [spef_name [dict get $part names] $token]]]
  } else {
    set owner [string range $token 0 [expr {$split - 1}]]
    set pin [string range $token [expr {$split + 1}] end]
    if {$owner eq [dict get $part ref]} {
      set key [list [dict get $part instance] $token]
    } else {
      set owner [spef_name [dict get $part names] $owner]
      if {[dict get $part prefix] eq "" && [dict exists $joined $owner]} {
        set key [list $owner [string map {\\ {}} $pin]]
        dict lappend joined $owner [lindex $key 1]
      } else {
        return "[dict get $part prefix]$owner:$pin"
      }
    }
  }
  if {![dict exists $node_names $key]} {
    dict set node_names $key $net_name:[incr node_count]
  }
  return [dict get $node_names $key]
}

# the conn, capacitance and resistance lines of one net part on the joined net; a coupling
# capacitance is grounded on the node of this net
proc join_part {block} {
  upvar 1 part part joined joined node_names node_names net_name net_name node_count node_count \
    conn conn caps caps resistors resistors
  set own {}
  set section {}
  foreach line [lrange $block 2 end] {
    set tokens [regexp -inline -all {\S+} $line]
    if {[lindex $tokens 0] in {*CONN *CAP *RES *END}} {
      set section [lindex $tokens 0]
      continue
    }
    if {![llength $tokens]} {
      continue
    }
    switch -- $section {
      *CONN {
        lappend own [lindex $tokens 1]
        set name [joined_node [lindex $tokens 1]]
        if {[lindex $tokens 0] eq "*I" && [string first $net_name: $name] != 0} {
          lappend conn [join [lreplace $tokens 1 1 $name]]
        } elseif {[lindex $tokens 0] eq "*P" && [dict get $part prefix] eq ""} {
          lappend conn [join [lreplace $tokens 1 1 $name]]
        }
      }
      *CAP {
        set value [expr {[lindex $tokens end] * [dict get $part scale C]}]
        set node [lindex $tokens 1]
        if {[llength $tokens] == 4} {
          set other [lindex $tokens 2]
          if {[string first [dict get $part ref]: $node] != 0 && $node ni $own} {
            set node $other
          }
        }
        set node [joined_node $node]
        if {![dict exists $caps $node]} {
          dict set caps $node 0.0
        }
        dict set caps $node [expr {[dict get $caps $node] + $value}]
      }
      *RES {
        lappend resistors [list [joined_node [lindex $tokens 1]] [joined_node [lindex $tokens 2]] \
          [expr {[lindex $tokens 3] * [dict get $part scale R]}]]
      }
    }
  }
}

set start_time [clock seconds]
set mode [setting FLAT_TIMING_MODE func]
set corner [setting FLAT_TIMING_CORNER SS]
set partition_name [setting PARTITION sdm_partition]
set top_name [setting TOP frombork_sdm]
set out_dir [setting FLAT_TIMING_OUT_DIR build/flat[string range $top_name [string length frombork_sdm] end]]
set partition_netlist [setting FLAT_TIMING_PARTITION_NETLIST build/$partition_name/final.v]
set partition_spef [setting FLAT_TIMING_PARTITION_SPEF build/$partition_name/final.spef]
set top_netlist [setting FLAT_TIMING_TOP_NETLIST build/$top_name/final.v]
set top_spef [setting FLAT_TIMING_TOP_SPEF build/$top_name/final.spef]
set no_top_spef [setting FLAT_TIMING_NO_TOP_SPEF 0]
set ideal_clocks [setting FLAT_TIMING_IDEAL_CLOCKS 0]
set strict [setting FLAT_TIMING_STRICT 0]
set path_count [setting FLAT_TIMING_PATHS 20]
set name ${mode}_$corner
file mkdir $out_dir
puts "flat timing $name"

# inputs
if {$mode ni {func mbist shift}} {
  fail "unknown mode $mode"
}
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
set libs [corner_libs $corner {L R SL}]
set inputs [concat $libs [list $partition_netlist $partition_spef $top_netlist]]
if {$no_top_spef} {
  puts "WARNING: FLAT_TIMING_NO_TOP_SPEF is set, so the top's nets have no parasitics and the figures are not sign-off figures"
} else {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# libraries
# the kit's libraries put timing groups on some output pins
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
puts "libraries read ([elapsed])"

# netlists
# the filler and tap cells of both netlists have no timing view and stay black boxes
suppress_msg 198
read_verilog $top_netlist
read_verilog $partition_netlist
link_design $top_name

# unresolved cells
# the copies share one module, so the top and one copy hold every master
set physical_only {TAPCELL_* FILLER* DECAP*}
set unresolved {}
set leaf_count 0
foreach inst [concat [get_cells *] [get_cells u_part0/*]] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  incr leaf_count
  if {[[$inst cell] liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $inst ref_name]
  set physical 0
  foreach pattern $physical_only {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    dict lappend unresolved $master [get_full_name $inst]
  }
}
if {[dict size $unresolved]} {
  dict for {master insts} $unresolved {
    puts "unresolved $master: [llength $insts] instances, [lindex $insts 0] first"
  }
  fail "[dict size $unresolved] cells are not resolved"
}

# partition copies
set partitions {}
foreach inst [get_cells -filter "ref_name == $partition_name" *] {
  lappend partitions [get_full_name $inst]
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} {
  fail "the top holds partitions {$partitions}, not u_part0 to u_part7"
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical]} {
    fail "$partition is not linked to the partition netlist"
  }
}
puts "linked, $leaf_count leaf instances in the top and one copy ([elapsed])"

# parasitics
# each copy takes the same partition spef, since the copies differ only by mirroring
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}
if {!$no_top_spef} {
  read_spef $top_spef
}
puts "parasitics read ([elapsed])"

# nets across partition edges
# OpenSTA joins no parasitics at a hierarchical pin, so a net that crosses a partition edge keeps
# only one level's part and loses the other's wire and load pins; each such net is written again
# whole, the top's part and every copy's part joined at the pin, and read after both levels
if {!$no_top_spef} {
  set edge_spef $out_dir/${name}_edges.spef
  set partition_nets [read_edge_nets $partition_spef 1 {}]
  set top_nets [read_edge_nets $top_spef 0 $partitions]
  set port_nets {}
  dict for {ref block} [dict get $partition_nets nets] {
    foreach line $block {
      set tokens [regexp -inline -all {\S+} $line]
      if {[lindex $tokens 0] eq "*P"} {
        dict set port_nets [string map {\\ {}} [spef_name [dict get $partition_nets names] [lindex $tokens 1]]] $ref
      }
    }
  }
  set stream [open $edge_spef w]
  puts $stream "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$top_name\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing.tcl\"\n*VERSION \"\""
  puts $stream "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $stream "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set joined_count 0
  dict for {ref block} [dict get $top_nets nets] {
    set net_name [spef_name [dict get $top_nets names] $ref]
    set joined {}
    foreach partition $partitions {
      dict set joined $partition {}
    }
    set node_names {}
    set node_count 0
    set conn {}
    set caps {}
    set resistors {}
    set part [dict create ref $ref names [dict get $top_nets names] scale [dict get $top_nets scale] prefix "" instance top]
    join_part $block
    dict for {partition ports} $joined {
      foreach port [lsort -unique $ports] {
        if {![dict exists $port_nets $port]} {
          continue
        }
        set part_ref [dict get $port_nets $port]
        set part [dict create ref $part_ref names [dict get $partition_nets names] \
          scale [dict get $partition_nets scale] prefix $partition/ instance $partition]
        join_part [dict get $partition_nets nets $part_ref]
        incr joined_count
      }
    }
    set total 0.0
    dict for {node value} $caps {
      set total [expr {$total + $value}]
    }
    puts $stream "*D_NET $net_name [format %.6g $total]\n*CONN"
    puts $stream [join $conn \n]
    puts $stream "*CAP"
    set index 0
    dict for {node value} $caps {
      puts $stream "[incr index] $node [format %.6g $value]"
    }
    puts $stream "*RES"
    set index 0
    foreach resistor $resistors {
      puts $stream "[incr index] [lindex $resistor 0] [lindex $resistor 1] [format %.6g [lindex $resistor 2]]"
    }
    puts $stream "*END\n"
  }
  close $stream
  read_spef $edge_spef
  puts "[dict size [dict get $top_nets nets]] nets across partition edges joined with $joined_count partition parts ([elapsed])"
}

# annotation by level
# a driver without loads (a dummy clock load, an unused input) has no net to annotate; without
# the top's spef, nets that cross a partition edge are only partly annotated and are left out
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set section unannotated
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set section partial
    continue
  }
  if {![regexp {^( +)(\S+)$} $line -> indent pin_name]} {
    continue
  }
  set pin_name [string map {\\ {}} $pin_name]
  set level top
  regexp {^(u_part[0-7])/} $pin_name -> level
  if {[string length $indent] == 1} {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins]} {
      set net [get_nets -quiet -of_objects $pins]
    } else {
      set net [get_nets -quiet $pin_name]
      if {![llength [get_pins -quiet -of_objects $net]]} {
        continue
      }
    }
    if {$net in {{} NULL}} {
      continue
    }
    if {$no_top_spef} {
      if {$level eq "top" || $section eq "partial"} {
        continue
      }
      set local_net [string range [get_full_name $net] [string length $level/] end]
      if {[llength [get_pins -quiet $level/$local_net]]} {
        continue
      }
    }
    dict lappend missing $level $pin_name
  } elseif {!$no_top_spef} {
    dict lappend missing $level $pin_name
  }
}
foreach level [concat top $partitions] {
  set count [expr {[dict exists $missing $level] ? [llength [dict get $missing $level]] : 0}]
  puts [format "unannotated %-8s %d" $level $count]
}
if {[dict size $missing]} {
  set stream [open $out_dir/${name}_unannotated.txt w]
  puts $stream $annotation
  close $stream
  dict for {level pins} $missing {
    puts "unannotated in $level: [lrange $pins 0 4]"
  }
  puts "the annotation report is in $out_dir/${name}_unannotated.txt"
  fail "nets without parasitics in [dict keys $missing]"
}

# constraints
# the sdc propagates every clock once the tree is built
set ::env(SIGNOFF_MODE) $mode
set ::env(SDC_MODE) $mode
if {$ideal_clocks} {
  puts "WARNING: FLAT_TIMING_IDEAL_CLOCKS is set, so every clock, the partitions' trees too, is ideal"
  set ::clock_tree_built 0
} else {
  set ::clock_tree_built 1
}

# port budgets from the top's own registers
# the sdc sets each port budget from the register nearest the mean clock arrival; sign-off of the
# top takes the mean over the top's registers, the partitions being macros there, so their
# registers are hidden from that search while the sdc is read
rename sta::find_register_clk_pins sta::find_all_register_clk_pins
proc sta::find_register_clk_pins {args} {
  set pins {}
  foreach pin [sta::find_all_register_clk_pins {*}$args] {
    if {![string match u_part*/* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}
read_sdc constraints/frombork_sdm.sdc
read_sdc constraints/frombork_sdm_scan.sdc
rename sta::find_register_clk_pins {}
rename sta::find_all_register_clk_pins sta::find_register_clk_pins
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "port budgets of [string map {, { from }} $key]"
  }
}
foreach clock [get_clocks *] {
  if {[get_property $clock is_propagated] == $ideal_clocks} {
    fail "clock [get_name $clock] is not as FLAT_TIMING_IDEAL_CLOCKS asks"
  }
}
puts "constraints read ([elapsed])"

# clock gates held open in shift
# OpenSTA passes no rising edge through an ICG whose SE holds 1, because the conditional arc
# that SE enables replaces the cell's unconditional one, and every gated register goes unclocked.
# test_mode drives only the gates' SE, so its case analysis is removed: the gates then pass the
# clock, and test_mode keeps its input delay
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# derates, drivers and loads as sign-off sets them
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# a load set after read_spef is timed on the old reduced network, so the top's spef is read again
if {!$no_top_spef} {
  read_spef $top_spef
  read_spef $edge_spef
}

# unconstrained endpoints
# check_setup also lists the reset synchronizers' first stages, which set_max_delay alone times,
# so an endpoint passes when a path with a required time reaches it
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  puts [lindex $error 0]
  foreach endpoint [lrange $error 1 end] {
    set object [get_pins -quiet $endpoint]
    if {![llength $object]} {
      set object [get_ports -quiet $endpoint]
    }
    if {[llength $object] != 1 || ![llength [find_timing_paths -to $object -path_delay min_max]]} {
      lappend unconstrained $endpoint
    }
  }
}
if {[llength $unconstrained]} {
  set stream [open $out_dir/${name}_unconstrained.txt w]
  puts $stream [join $unconstrained \n]
  close $stream
  puts "unconstrained: [lrange $unconstrained 0 9], all in $out_dir/${name}_unconstrained.txt"
  fail "[llength $unconstrained] endpoints or register clock pins are not constrained in $name"
}

# slack
set figures {}
foreach {check side} {setup max hold min} {
  dict set figures ${check}_slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  dict set figures ${check}_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  dict set figures ${check}_violations [sta::endpoint_violation_count $side]
}
dict set figures endpoints [sta::endpoint_count]
puts "timed ([elapsed])"

# worst paths
set path_options [list -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1]
report_checks -path_delay max {*}$path_options > $out_dir/${name}_setup.rpt
report_checks -path_delay min {*}$path_options > $out_dir/${name}_hold.rpt

# worst paths across partition edges
# a filtered search costs about a minute with propagated clocks, so each direction has one, for
# setup and hold together, and its figures are read back from the report
set into [get_pins -of_objects [get_cells $partitions] -filter "direction == input"]
set out_of [get_pins -of_objects [get_cells $partitions] -filter "direction == output"]
foreach {direction pins} [list into $into out_of $out_of] {
  set report $out_dir/${name}_$direction.rpt
  report_checks -path_delay min_max -through $pins {*}$path_options > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  dict set figures setup_$direction none
  dict set figures hold_$direction none
  set side {}
  foreach line [split $text \n] {
    regexp {^Path Type: (max|min)} $line -> side
    if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)} $line -> slack]} {
      set check [dict get {max setup min hold} $side]
      set worst [dict get $figures ${check}_$direction]
      if {$worst eq "none" || $slack < $worst} {
        dict set figures ${check}_$direction $slack
      }
    }
  }
}
if {!$ideal_clocks} {
  report_clock_skew -digits 1 > $out_dir/${name}_skew.rpt
}
puts "reported ([elapsed])"

# summary row
set row [format "%-6s %-6s" $mode $corner]
foreach key {setup_slack setup_tns setup_violations hold_slack hold_tns hold_violations} {
  append row [format " %12s" [dict get $figures $key]]
}
append row [format " %10d" [dict get $figures endpoints]]
foreach key {setup_into setup_out_of hold_into hold_out_of} {
  append row [format " %12s" [dict get $figures $key]]
}
set stream [open $out_dir/$name.row w]
puts $stream $row
close $stream
puts $row

set misses [expr {[dict get $figures setup_violations] + [dict get $figures hold_violations]}]
if {$misses} {
  puts "flat timing $name: [dict get $figures setup_violations] setup and [dict get $figures hold_violations] hold endpoints miss"
  if {$strict} {
    exit 2
  }
}
puts "flat timing $name done ([elapsed])"
