source flow/common.tcl

read_stage place
set_dont_use $dont_use_place

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [llength [get_ports scan_in*]]

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set flops [lsort -real -decreasing -index 2 $flops]
set flop_count [llength $flops]

# no chain ends on the first stage of a synchronizer, where the crossing check would see
# scan data; such a flop changes places with the one before it
proc synchronizer_first_stage {inst} {
  return [string match *first_stage* [$inst getName]]
}

# chains in horizontal bands of equal count, north first
# each band is walked in an even number of strips, from the east edge out and back, so
# that a chain starts and ends near the scan ports on the east edge
set strip_height 3.0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set top [lindex $band 0 2]
  set bottom [lindex $band end 2]
  set strips [expr {2 * max(1, round(($top - $bottom) / (2 * $strip_height)))}]
  set height [expr {($top - $bottom) / $strips + 1e-6}]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $band {
      if {min($strips - 1, int(([lindex $flop 2] - $bottom) / $height)) == $strip} {
        lappend members $flop
      }
    }
    set members [lsort -real -index 1 $members]
    if {$strip % 2 == 0} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }
  set ordered [lreverse $ordered]
  if {[synchronizer_first_stage [lindex $ordered end 0]]} {
    set ordered [concat [lrange $ordered 0 end-2] [list [lindex $ordered end] [lindex $ordered end-1]]]
  }
  if {[synchronizer_first_stage [lindex $ordered end 0]]} {
    error "scan: chain $chain ends on a synchronizer's first stage"
  }
  lappend chains $ordered
}

# chain connections
# SI of the first flop from a buffer at scan_in, each SI from the QN before it,
# scan_out from the QN of the last flop through its port buffer
set tie_nets {}
set report [open $out_dir/scan_chains.rpt w]
puts $report "chain flops first last polarity"
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered [lindex $chains $chain]
  set previous_net ""
  foreach flop $ordered {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    if {$old_net ne "NULL"} {
      dict set tie_nets [$old_net getName] $old_net
      $si disconnect
    }
    if {$previous_net eq ""} {
      set port [$block findBTerm "scan_in\[$chain\]"]
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] scan_in_buffer_$chain]
      set pin_box [$port getBBox]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$port getNet]
      set previous_net [odb::dbNet_create $block scan_in_buffered_$chain]
      [$buffer findITerm Y] connect $previous_net
    }
    $si connect $previous_net
    set qn [$inst findITerm QN]
    set previous_net [$qn getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block scan_[$inst getName]]
      $qn connect $previous_net
    }
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  set buffer_input [$out_buffer findITerm A]
  dict set tie_nets [[$buffer_input getNet] getName] [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous_net

  # each flop outputs QN, so a chain of odd length inverts
  set length [llength $ordered]
  set longest [expr {max($longest, $length)}]
  puts $report [format "%d %d %s %s %s" $chain $length [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName] \
    [expr {$length % 2 ? "inverting" : "non-inverting"}]]
}
close $report
puts "scan: $flop_count flops in $chain_count chains, the longest $longest"
puts [exec cat $out_dir/scan_chains.rpt]

# tie cells freed by stitching
set removed 0
dict for {name net} $tie_nets {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan: $removed tie cells removed"

foreach flop $flops {
  set driver [[[lindex $flop 0] findITerm SI] getNet]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      error "scan: [[lindex $flop 0] getName] still has a tied scan input"
    }
  }
}

detailed_placement
check_placement -verbose
global_connect

write_stage stitch
