source flow/common.tcl

read_stage macros

set block [ord::get_db_block]

# taps
# the kit's well ties reach 30 um, so taps stand 25 um apart in each row and at both ends of every
# row segment, the short ones beside the memories included
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# m6 straps
# two pairs in each gap between the m6 bands, at a third and two thirds of the gap
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set slice [expr {$die_top / [llength $bands]}]
set strap_width 0.288
set strap_spacing 0.096
set pair [expr {2 * $strap_width + $strap_spacing}]

define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
foreach third {1 2} {
  set center [expr {$third * $slice / 3 - $slice / 2}]
  set offset [expr {fmod($center - $pair / 2 - $core_bottom + 2 * $slice, $slice)}]
  add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $slice \
    -offset [expr {0.004 * round($offset / 0.004)}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# their supply pins are m4 rails, which the m5 straps cross
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeregfile_128x64} \
  -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# straps and bands must not meet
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
