source flow/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
# the configuration's level names; the 8-lane levels unless the make variable CONFIG says otherwise
set partition_name [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "sdm_partition"}]
set top_name [expr {[info exists ::env(TOP)] ? $::env(TOP) : "frombork_sdm"}]
set partition_dir [file dirname $out_dir]/$partition_name
# both configurations share each level's constraints
set constraint_name [expr {$design eq $partition_name ? "sdm_partition" : "frombork_sdm"}]

# with several corners, each library is read for its own corner; the memories' typical view
# serves every corner
proc read_views {{corners SS}} {
  global tech_lef cell_lefs macro_lefs place_vts design partition_dir partition_name

  # the kit's libraries put timing groups on some output pins
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {$design ne $partition_name} {
    read_lef $partition_dir/$partition_name.lef
  }
  set corner_flag {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_flag [list -corner $corner]
    }
    foreach lib [corner_libs $corner $place_vts] {
      read_liberty {*}$corner_flag $lib
    }
    if {$design ne $partition_name} {
      read_liberty {*}$corner_flag $partition_dir/${partition_name}_$corner.lib
    }
  }
}

proc read_stage {stage {corners SS}} {
  global out_dir
  read_views $corners
  read_db $out_dir/$stage.odb
}

proc write_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
}

# the implementation mode times functional, bist and shift paths together, with
# scan_en and bist_mode free so that shift paths get hold repair
proc read_constraints {{mode implementation}} {
  global constraint_name
  set ::env(SDC_MODE) $mode
  read_sdc constraints/$constraint_name.sdc
  read_sdc constraints/${constraint_name}_scan.sdc
}

# hold repair
# at the top, the hold buffers of platform.tcl join the repair and leave the list again after it,
# since repair_design would take them for repeaters on long wires, which their drive can't serve
# (56 on run 22's trial top, with slews up to 601 ps at ss against 320)
proc repair_hold {args} {
  global design hold_cells partition_name
  if {$design ne $partition_name} {
    unset_dont_use [get_lib_cells $hold_cells]
  }
  repair_timing -hold {*}$args
  if {$design ne $partition_name} {
    set_dont_use [get_lib_cells $hold_cells]
  }
}

# the routing layers of this level, from platform.tcl's one setting
proc design_routing_layers {kind} {
  global routing_layers design partition_name
  set level [expr {$design eq $partition_name ? "partition" : "top"}]
  return [dict get $routing_layers $level $kind]
}

proc set_design_routing_layers {} {
  set_routing_layers -signal [join [design_routing_layers signal] -] -clock [join [design_routing_layers clock] -]
}

proc set_parasitics_model {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# slack at each corner, cells by threshold voltage, and clock tree cells
proc write_summary {path} {
  global vt_names
  set summary [open $path w]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach {kind side} {setup max hold min} {
      set worst [sta::worst_slack_scene $scene $side]
      puts $summary [format "%s_worst_slack_%s_ps %.1f" $kind $name [expr {$worst * 1e12}]]
      puts $summary [format "%s_wns_%s_ps %.1f" $kind $name [expr {min(0, $worst * 1e12)}]]
      puts $summary [format "%s_tns_%s_ps %.1f" $kind $name [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  set counts {L 0 R 0 SL 0}
  set logic 0
  set clock_buffers 0
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr logic
    }
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_buffers
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  puts $summary "logic_cells $logic"
  dict for {vt count} $counts {
    puts $summary [format "%s_cells %d %.1f%%" [dict get $vt_names $vt] $count [expr {100.0 * $count / $logic}]]
  }
  puts $summary "clock_buffers $clock_buffers"
  puts $summary "hold_buffers $hold_buffers"
  close $summary
  puts [exec cat $path]
}
