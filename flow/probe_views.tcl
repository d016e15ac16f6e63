# usage: CORNER=FF [PARTITION=sdm_partition] sta -no_init -no_splash -exit flow/probe_views.tcl
# the partition's timing view at one corner against the routed partition itself, one corner a session
source flow/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "probe_views: $message"
  puts "probe_views: FAIL"
  exit 1
}

# the one value that a pattern takes from a constraint file, which must give it exactly once
proc sdc_value {path pattern what} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set found [regexp -all -inline -line -- $pattern $text]
  if {[llength $found] != 2} {
    fail "$path gives [expr {[llength $found] / 2}] values for $what, not one"
  }
  return [lindex $found 1]
}

set corner [setting CORNER FF]
set partition [setting PARTITION sdm_partition]
set level_dir [setting PROBE_VIEWS_DIR build/$partition]
set netlist $level_dir/final.v
set spef $level_dir/final.spef
set view $level_dir/${partition}_$corner.lib
set top_sdc constraints/frombork_sdm.sdc
set partition_sdc constraints/sdm_partition.sdc
set scan_sdc constraints/sdm_partition_scan.sdc
set report $level_dir/probe_views_$corner.rpt
if {$corner ni {SS FF TT}} {
  fail "unknown corner $corner"
}
set libs [corner_libs $corner {L R SL}]
foreach file [concat [list $netlist $spef $view $top_sdc $partition_sdc $scan_sdc] $libs] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# the views' early derate in the top's constraints, and the load on the partition's outputs
set derates [sdc_value $top_sdc {^set partition_view_derates \{([^\}]*)\}$} "the views' early derates"]
if {[catch {dict size $derates}] || ![dict exists $derates $partition]} {
  fail "the top's constraints give no early derate to the views of $partition ($derates)"
}
set derate [dict get $derates $partition]
if {![string is double -strict $derate] || $derate <= 0.0 || $derate >= 1.0} {
  fail "the top's early derate on the views of $partition reads $derate"
}
sdc_value $top_sdc {^\s*(set_timing_derate -early \$view_derate -cell_delay \$partition_views)$} "the views' early derate command"
set load [sdc_value $partition_sdc {^set_load ([0-9.]+) \[all_outputs\]$} "the output load"]

# a view is written without the partition's derates, so each setup or hold arc at an input must
# equal the partition's own requirement without derates; it may ask at most this much less
set tolerance_ps 1.0

# the kit's libraries put timing groups on some output pins
suppress_msg 1212

# view
# one instance of the view under a wrapper with the partition's ports, clocked at its pin with
# no latency, every input launched by that edge and every output loaded as the partition's
# constraints load it
read_liberty $view
if {[get_lib_cells -quiet */$partition] eq ""} {
  fail "$view holds no cell $partition"
}
set stream [open $netlist]
set ports {}
set in_module 0
while {[gets $stream line] >= 0} {
  if {[regexp "^module $partition \\(" $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {$in_module && [llength $ports]} {
    break
  }
}
close $stream
if {![llength $ports]} {
  fail "no port of $partition in $netlist"
}
set port_names [lmap port $ports {lindex $port 2}]
set wrapper $level_dir/probe_views_$corner.v
set stream [open $wrapper w]
puts $stream "module ${partition}_view ([join $port_names {, }]);"
foreach port $ports {
  puts $stream "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
}
puts $stream "  $partition u_view ([join [lmap name $port_names {format .%s(%s) $name $name}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${partition}_view

set period 1250.0
set data_inputs [lsearch -all -inline -not [lmap port [lsearch -all -inline -index 0 $ports input] {lindex $port 2}] core_clk]
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_input_delay 0 -clock core_clk [get_ports $data_inputs]
set_output_delay 0 -clock core_clk [all_outputs]
set_load $load [all_outputs]

set arcs {}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -${edge}_to $port -path_delay max] 0]
    if {$path ne ""} {
      dict set arcs output [get_full_name $port] $edge [get_property [lindex [get_property $path points] end] arrival]
    }
  }
}
foreach port [get_ports $data_inputs] {
  set pin [get_pins u_view/[get_full_name $port]]
  foreach edge {rise fall} {
    foreach {check side} {setup max hold min} {
      set path [lindex [find_timing_paths -${edge}_to $pin -path_delay $side] 0]
      if {$path ne ""} {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set required [expr {$side eq "max" ? $arrival + [get_property $path slack] : $arrival - [get_property $path slack]}]
        dict set arcs $check [get_full_name $port] $edge [expr {$side eq "max" ? $period - $required : $required}]
      }
    }
  }
}
if {![dict exists $arcs output]} {
  fail "$view gives no clock-to-output arc"
}

# partition
# the routed netlist and its parasitics in func, with no port drivers, as the views were written;
# the top adds its own uncertainty to every check against a view, so the partition's is taken out
foreach lib $libs {
  read_liberty $lib
}
suppress_msg 198
read_verilog $netlist
link_design $partition
read_spef $spef
set ::clock_tree_built 1
set ::sdc_port_drivers 0
set ::env(SDC_MODE) func
read_sdc $partition_sdc
read_sdc $scan_sdc
set_clock_uncertainty -setup 0 [get_clocks core_clk]
set_clock_uncertainty -hold 0 [get_clocks core_clk]
set period [get_property [get_clocks core_clk] period]
set misses {}

# clock to output
# the earliest arrival with the partition's early derate over the view's arc, which is the
# latest path without derates; the top's early derate on the views must lie below every ratio
set ratios {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -${edge}_to $port -path_delay min] 0]
    set has_arc [dict exists $arcs output $name $edge]
    if {$path eq "" && !$has_arc} {
      continue
    }
    if {$path eq "" || !$has_arc} {
      lappend misses "$name $edge: [expr {$has_arc ? {the view has an arc where the partition has no path} : {no clock-to-output arc in the view}}]"
      continue
    }
    set earliest [get_property [lindex [get_property $path points] end] arrival]
    set arc [dict get $arcs output $name $edge]
    lappend ratios [list [expr {$earliest / $arc}] $name $edge $earliest $arc]
  }
}
if {![llength $ratios]} {
  fail "no output of $partition has both an earliest path and an arc in the view"
}
set ratios [lsort -real -index 0 $ratios]

# setup and hold at the inputs
# the partition's own requirement at each pin against the clock edge at its clock pin, with its
# derates and without; the constraints' input delays give way to one at that edge
set_input_delay 0 -clock core_clk [get_ports $data_inputs]
proc requirements {} {
  global period data_inputs
  set found {}
  foreach name $data_inputs {
    foreach port [get_ports $name] {
      foreach edge {rise fall} {
        foreach {check side} {setup max hold min} {
          set path [lindex [find_timing_paths -${edge}_from $port -path_delay $side] 0]
          if {$path ne ""} {
            set slack [get_property $path slack]
            dict set found $check [get_full_name $port] $edge [expr {$check eq "setup" ? $period - $slack : -$slack}]
          }
        }
      }
    }
  }
  return $found
}
set derated [requirements]
unset_timing_derate
set plain [requirements]

set inputs {}
set unused 0
foreach check {setup hold} {
  set names {}
  foreach found [list $derated $arcs] {
    if {[dict exists $found $check]} {
      lappend names {*}[dict keys [dict get $found $check]]
    }
  }
  set names [lsort -unique $names]
  foreach name $names {
    foreach edge {rise fall} {
      set has_arc [dict exists $arcs $check $name $edge]
      if {![dict exists $derated $check $name $edge]} {
        incr unused $has_arc
        continue
      }
      if {!$has_arc} {
        lappend misses "$name $edge: no $check arc in the view"
        continue
      }
      set arc [dict get $arcs $check $name $edge]
      set own [dict get $derated $check $name $edge]
      set tolerance [expr {$own - [dict get $plain $check $name $edge] + $tolerance_ps}]
      lappend inputs [list [expr {$own - $arc}] $tolerance $check $name $edge $own $arc]
      if {$own - $arc > $tolerance} {
        lappend misses [format "%s %s: the view's %s arc of %.1f ps is optimistic by %.1f ps against the partition's %.1f ps, over the derates' %.1f ps and %.1f ps" \
          $name $edge $check $arc [expr {$own - $arc}] $own [expr {$tolerance - $tolerance_ps}] $tolerance_ps]
      }
    }
  }
}

# report, one line an arc
set stream [open $report w]
puts $stream "view $view against $netlist and $spef at $corner, times in ps"
puts $stream [format "%-24s %-5s %-6s %10s %10s %8s" output edge "" earliest arc ratio]
foreach entry $ratios {
  lassign $entry ratio name edge earliest arc
  puts $stream [format "%-24s %-5s %-6s %10.1f %10.1f %8.4f" $name $edge "" $earliest $arc $ratio]
}
puts $stream [format "%-24s %-5s %-6s %10s %10s %8s %9s" input edge check partition view optimism tolerance]
foreach entry [lsort -real -decreasing -index 0 $inputs] {
  lassign $entry over tolerance check name edge own arc
  puts $stream [format "%-24s %-5s %-6s %10.1f %10.1f %8.1f %9.1f" $name $edge $check $own $arc $over $tolerance]
}
close $stream

# summary
lassign [lindex $ratios 0] lowest name edge
set output_count [llength [lsort -unique [lmap entry $ratios {lindex $entry 1}]]]
puts [format "probe_views: %s %s, %d outputs: ratio %.3f (%s %s) to %.3f, the top's early derate on the views %s" \
  $partition $corner $output_count $lowest $name $edge [lindex $ratios end 0] $derate]
if {$lowest < $derate} {
  foreach entry $ratios {
    lassign $entry ratio name edge earliest arc
    if {$ratio < $derate} {
      lappend misses [format "%s %s: earliest arrival %.1f ps is %.3f of the view's arc of %.1f ps, below the top's derate of %s" \
        $name $edge $earliest $ratio $arc $derate]
    }
  }
}
foreach check {setup hold} {
  set entries [lsort -real -decreasing -index 0 [lsearch -all -inline -index 2 $inputs $check]]
  if {![llength $entries]} {
    lappend misses "no input has a $check check in the partition and an arc in the view"
    continue
  }
  set worst [lindex $entries 0]
  set beyond [tcl::mathfunc::max {*}[lmap entry $entries {expr {[lindex $entry 0] - [lindex $entry 1] + $tolerance_ps}}]]
  puts [format "probe_views: %s %s, %d %s arcs at %d inputs: the view up to %.1f ps optimistic (%s %s), at most %.1f ps beyond the derates (tolerance %.1f ps)" \
    $partition $corner [llength $entries] $check [llength [lsort -unique [lmap entry $entries {lindex $entry 3}]]] \
    [lindex $worst 0] [lindex $worst 3] [lindex $worst 4] $beyond $tolerance_ps]
}
if {$unused} {
  puts "probe_views: $unused input arcs of the view have no check in the partition in func"
}
puts "probe_views: every arc in $report"
foreach miss [lrange $misses 0 49] {
  puts "probe_views: miss: $miss"
}
if {[llength $misses]} {
  puts "probe_views: [llength $misses] misses"
  puts "probe_views: FAIL"
  exit 1
}
puts "probe_views: PASS"
