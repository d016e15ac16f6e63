source flow/common.tcl

read_stage macros

set block [ord::get_db_block]

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1 -halo_width_y 1

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine grid and the mesh above the partitions
# m5 and m6 serve the spine's cells; m7 straps cross everything and take the partitions' m6
# straps, and an m8 and m9 mesh feeds them; pdngen keeps the m6 straps out of the bands.
# widths and pitches of m7 to m9 follow the drop budget in the specification, 'Top power grid'
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, joined at their m6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_name -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# straps and bands must not meet
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set bottom [ord::dbu_to_microns [$box yMin]]
      set top [ord::dbu_to_microns [$box yMax]]
      foreach band $bands {
        if {$top > [lindex $band 0] && $bottom < [lindex $band 1]} {
          error "pdn: $net strap at $bottom to $top um crosses the m6 band $band"
        }
      }
    }
  }
}

check_power_grid -net VDD -error_file $out_dir/pdn_VDD.rpt
check_power_grid -net VSS -error_file $out_dir/pdn_VSS.rpt

write_stage pdn
