source flow/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set partition_dir [file dirname $out_dir]/sdm_partition

proc read_views {{corner SS}} {
  global tech_lef cell_lefs macro_lefs place_vts design partition_dir

  # the kit's libraries put timing groups on some output pins
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {$design ne "sdm_partition"} {
    read_lef $partition_dir/sdm_partition.lef
  }
  foreach lib [corner_libs $corner $place_vts] {
    read_liberty $lib
  }
  if {$design ne "sdm_partition"} {
    read_liberty $partition_dir/sdm_partition_$corner.lib
  }
}

proc read_stage {stage} {
  global out_dir
  read_views
  read_db $out_dir/$stage.odb
}

proc write_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
}

# the implementation mode times functional, bist and shift paths together, with
# scan_en and bist_mode free so that shift paths get hold repair
proc read_constraints {{mode implementation}} {
  global design
  set ::env(SDC_MODE) $mode
  read_sdc constraints/$design.sdc
  read_sdc constraints/${design}_scan.sdc
}

proc set_parasitics_model {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
