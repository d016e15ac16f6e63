# deliberate test fault: the first sample bank turned to R0 and moved 1.08 um off the west core edge
# it writes over build/PARTITION/final.odb (sdm_partition when unset), so it runs only in a throw-away copy
# whose build is no link
if {[file type build] eq "link"} {
  error "build is a link to the real build; run this only in a copy"
}
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "sdm_partition"}]
set db [odb::dbDatabase_create]
odb::read_db $db build/$partition/final.odb
set block [[$db getChip] getBlock]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setOrient R0
  $inst setLocation [expr {$x + 1080}] $y
  puts "turned [$inst getName] to R0 and moved it east"
  break
}
odb::write_db $db build/$partition/final.odb
