set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lib_copy_dir [file normalize build/lib]

# cells and sites
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set macro_masters {fakeram7_128x64 fakeregfile_128x64}

# physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# liberty by corner and threshold voltage
# the flow reads uncompressed run-time copies, because abc reads no gzip
set vt_names {L LVT R RVT SL SLVT}
proc corner_libs {corner vts} {
  global lib_copy_dir lib_dir macro_masters
  set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  set libs {}
  foreach vt $vts {
    foreach {family date} $dates {
      lappend libs $lib_copy_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib
    }
  }
  foreach master $macro_masters {
    lappend libs $lib_dir/$master.lib
  }
  return $libs
}

# synthesis maps to lvt and rvt at the slow corner; placement may swap to slvt on failing paths
set synth_vts {L R}
set place_vts {L R SL}
set synth_corner SS

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, no scan flop has an asynchronous reset, and the x1p and xp cells
# crowd the pins
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASR* SDF* ICG* DHL* DLL*}
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASR* ICG* DHL* DLL*}

# the kit's hold buffers, which the xp bar above also keeps out, serve the top's hold repair:
# each symbol input needs about 40 ps at ff against the mean clock arrival, which an HB4xp67
# gives in the area of a BUFx4 and a BUFx2 gives in three cells; rvt and lvt only
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing layers for the parasitics estimate
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# routing layers of every routing stage (global route, detailed route, the ECO and its repair round),
# by level, set through set_design_routing_layers and checked by check_targets.tcl: signals from m2,
# since m1 holds the cells' pins and rails, up to m6 in a partition and m7 at the top, where m8 and
# m9 carry the mesh; the top's clock wires run hundreds of um, and on m2 and m3 they put the south
# band's registers 60 ps behind the spine's at ff, so they stay on m5 to m7 there, as the tree was
# built for
set routing_layers {
  partition {signal {M2 M6} clock {M2 M6}}
  top {signal {M2 M7} clock {M5 M7}}
}

# placement
set place_density 0.60
