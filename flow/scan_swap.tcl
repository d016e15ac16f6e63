source flow/common.tcl

read_views
read_verilog $out_dir/synth.v
link_design $design

# swap every flop for its scan twin
# SI is tied low and SE follows scan_en until the chains are stitched by location
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set tie_master [$db findMaster $tie_low_cell]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$plain > 0} {
  error "scan: $plain flops left without a scan twin"
}

write_stage scan
write_verilog $out_dir/scan.v
