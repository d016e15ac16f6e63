source flow/common.tcl

read_stage place
read_constraints
set_parasitics_model
estimate_parasitics -placement

set report $out_dir/place_timing.rpt
report_tns > $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# threshold voltage share by count, of the logic cells
set counts {L 0 R 0 SL 0}
set logic 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr logic
  }
}
set summary [open $out_dir/place_summary.rpt w]
puts $summary [format "worst_slack_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "wns_ps %.1f" [expr {min(0, [sta::worst_slack_cmd max] * 1e12)}]]
puts $summary [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary "logic_cells $logic"
dict for {vt count} $counts {
  puts $summary [format "%s_cells %d %.1f%%" [dict get $vt_names $vt] $count [expr {100.0 * $count / $logic}]]
}
close $summary
puts [exec cat $out_dir/place_summary.rpt]

write_def $out_dir/place.def

# shared configuration registers
# the configuration stage feeds every lane of the partition, so its worst path into each unit of
# each lane shows whether the lanes need copies of their own
set groups {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[string match u_config_stage.* $name]} {
    dict lappend groups config $register
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.(?:g_\w+(?:\[\d+\])?\.)*(u_\w+)\.} $name -> lane unit]} {
    dict lappend groups "lane $lane $unit" $register
  }
}
set report [open $out_dir/place_config_paths.rpt w]
dict for {key registers} $groups {
  if {$key eq "config"} {
    continue
  }
  set path [lindex [find_timing_paths -from [dict get $groups config] -to $registers -path_delay max] 0]
  if {$path ne ""} {
    puts $report [format "%-28s %7.1f ps from %s" $key [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
close $report
puts [exec cat $out_dir/place_config_paths.rpt]
