set partition_level [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "sdm_partition"}]
set top_level [expr {[info exists ::env(TOP)] ? $::env(TOP) : "frombork_sdm"}]
set partition_path [expr {[info exists ::env(PARTITION_DATABASE)] ? $::env(PARTITION_DATABASE) : "build/$partition_level/final.odb"}]
set top_path [expr {[info exists ::env(TOP_DATABASE)] ? $::env(TOP_DATABASE) : "build/$top_level/final.odb"}]
set limit_pct 35.0

proc read_block {path} {
  if {![file exists $path]} {
    puts "slvt: missing $path"
    puts "slvt: FAIL"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# logic cells and slvt cells, counted as in the flow's stage summaries
proc count_cells {block} {
  set logic 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr logic
      if {$vt eq "SL"} {
        incr slvt
      }
    }
  }
  if {$logic == 0} {
    puts "slvt: [$block getName] has no logic cells"
    puts "slvt: FAIL"
    exit 1
  }
  return [list $logic $slvt]
}

set partition_block [read_block $partition_path]
set partition_name [$partition_block getName]
lassign [count_cells $partition_block] partition_logic partition_slvt

set top_block [read_block $top_path]
lassign [count_cells $top_block] top_logic top_slvt
set copies 0
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_name} {
    incr copies
  }
}

# each copy of the partition counts in full
set logic [expr {$copies * $partition_logic + $top_logic}]
set slvt [expr {$copies * $partition_slvt + $top_slvt}]
set share [expr {100.0 * $slvt / $logic}]
foreach {name count level_logic level_slvt} [list $partition_name $copies $partition_logic $partition_slvt \
    [$top_block getName] 1 $top_logic $top_slvt] {
  puts [format "slvt: %-13s x%d %7d cells, %6d slvt, %5.1f%%" $name $count $level_logic $level_slvt \
    [expr {100.0 * $level_slvt / $level_logic}]]
}
puts [format "slvt: %-13s    %7d cells, %6d slvt, %5.1f%% (at most %.0f%%)" subsystem $logic $slvt $share $limit_pct]

if {$copies != 8} {
  puts "slvt: miss: the top holds $copies copies of $partition_name, not 8"
  puts "slvt: FAIL"
  exit 1
}
if {$share > $limit_pct} {
  puts [format "slvt: miss: %.1f%% of the cells are slvt, over %.0f%%" $share $limit_pct]
  puts "slvt: FAIL"
  exit 1
}
puts "slvt: PASS"
