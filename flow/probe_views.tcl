# probe of the partition's timing views against the partition itself, one corner a session
# usage: CORNER=FF DESIGN=sdm_partition OUT_DIR=build/sdm_partition openroad -no_init -exit flow/probe_views.tcl
# for each output that a register drives, the earliest arrival from core_clk with the early
# derate, against the latest without derates, which is what the view's arc gives (the arrival of
# the latest path over the late derate); the lowest ratio bounds the early derate that the top's
# constraints put on the views
source flow/common.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
read_views $corner
read_db $out_dir/final.odb
set sdc_port_drivers 0
set ::clock_tree_built 1
read_constraints func
read_spef $out_dir/final.spef

set late 1.05
set ratios {}
foreach port [get_ports -filter "direction == output"] {
  foreach edge {rise_to fall_to} {
    set arrivals {}
    foreach side {min max} {
      set path [lindex [find_timing_paths -$edge $port -path_delay $side] 0]
      if {$path ne ""} {
        dict set arrivals $side [get_property [lindex [get_property $path points] end] arrival]
      }
    }
    if {[dict size $arrivals] == 2} {
      lappend ratios [list [expr {[dict get $arrivals min] / ([dict get $arrivals max] / $late)}] \
                        [get_full_name $port] $edge]
    }
  }
}
if {![llength $ratios]} {
  error "probe_views: no output has both an earliest and a latest path"
}
set ratios [lsort -real -index 0 $ratios]
set ports [lsort -unique [lmap entry $ratios {lindex $entry 1}]]
puts [format "probe_views: %s, %d outputs: ratio %.3f (%s %s) to %.3f (%s %s)" $corner [llength $ports] \
  {*}[lindex $ratios 0] {*}[lindex $ratios end]]
