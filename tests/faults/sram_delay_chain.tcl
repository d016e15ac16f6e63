# deliberate test fault: a chain of hold buffers in front of every address pin of one sample bank, as an overdone
# hold repair would leave it, so that the paths into that sram lose far more than their margin
# it writes over build/PARTITION/final.odb (sdm_partition when unset), so it runs only in a throw-away copy
# whose build is no link
if {[file type build] eq "link"} {
  error "build is a link to the real build; run this only in a copy"
}
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "sdm_partition"}]
set stages 8
set db [odb::dbDatabase_create]
odb::read_db $db build/$partition/final.odb
set block [[$db getChip] getBlock]
set buffer [$db findMaster HB4xp67_ASAP7_75t_R]

set bank NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set bank $inst
    break
  }
}
set count 0
foreach iterm [$bank getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![string match addr_in* $pin] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  lassign [$bank getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "fault_delay_${count}_$stage"
    set cell [odb::dbInst_create $block $buffer $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_y]
    [$cell findITerm Y] connect $net
  }
  $iterm disconnect
  $iterm connect $net
  incr count
}
puts "$stages hold buffers before each of $count address pins of [$bank getName]"
odb::write_db $db build/$partition/final.odb
