# deliberate test fault: logic cells of the partition swapped to their slvt twins until 40% of them are slvt
# it writes over build/PARTITION/final.odb (sdm_partition when unset), so it runs only in a throw-away copy
# whose build is no link
if {[file type build] eq "link"} {
  error "build is a link to the real build; run this only in a copy"
}
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "sdm_partition"}]
set share 0.40
set db [odb::dbDatabase_create]
odb::read_db $db build/$partition/final.odb
set block [[$db getChip] getBlock]

set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    lappend logic $inst
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
set wanted [expr {int($share * [llength $logic])}]
foreach inst $logic {
  if {$slvt >= $wanted} {
    break
  }
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr slvt
    }
  }
}
puts "$slvt of [llength $logic] logic cells are slvt"
odb::write_db $db build/$partition/final.odb
