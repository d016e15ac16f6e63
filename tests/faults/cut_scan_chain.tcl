# deliberate test fault: the partition's scan chain cut at one flop, whose scan input is tied low
# it writes over build/PARTITION/final.odb (sdm_partition when unset), so it runs only in a throw-away copy
# whose build is no link
if {[file type build] eq "link"} {
  error "build is a link to the real build; run this only in a copy"
}
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "sdm_partition"}]
set db [odb::dbDatabase_create]
odb::read_db $db build/$partition/final.odb
set block [[$db getChip] getBlock]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] 1000]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] fault_scan_tie]
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block fault_scan_low]
[$tie findITerm L] connect $low
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect $low
puts "scan input of [$flop getName] tied low"
odb::write_db $db build/$partition/final.odb
