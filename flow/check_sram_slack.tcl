source flow/common.tcl

# usage: DESIGN=sdm_partition OUT_DIR=DIR DATABASE=X.odb SPEF=SS.spef openroad -exit flow/check_sram_slack.tcl
set database $::env(DATABASE)
set spef $::env(SPEF)
set required_ps 63.0
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "sram slack: missing $file"
  }
}

read_views SS
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# every path into or out of an sram, in func at ss
set failures 0
set checked 0
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {$master ni $macro_masters} {
    continue
  }
  set name [get_full_name $inst]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  foreach {direction pins} [list in $inputs out $outputs] {
    if {$direction eq "in"} {
      set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts "sram slack: $name $direction: no path found"
      incr checked
      incr failures
      continue
    }
    set slack_ps [expr {[get_property [lindex $paths 0] slack] * 1e12}]
    if {abs($slack_ps) > 1e6} {
      # openroad reports in the liberty's time unit; the kit's is ps
      set slack_ps [get_property [lindex $paths 0] slack]
    }
    incr checked
    set verdict [expr {$slack_ps >= $required_ps ? "meets" : "misses"}]
    puts [format "sram slack: %-40s %-3s %8.1f ps, %s %.0f ps" $name $direction $slack_ps $verdict $required_ps]
    if {$slack_ps < $required_ps} {
      incr failures
    }
  }
}
if {$checked == 0} {
  error "sram slack: no sram found"
}
if {$failures > 0} {
  error "sram slack: $failures of $checked path groups miss $required_ps ps or have no path"
}
puts "sram slack: all $checked path groups meet $required_ps ps"
