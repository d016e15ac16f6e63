set partition_level [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "sdm_partition"}]
set top_level [expr {[info exists ::env(TOP)] ? $::env(TOP) : "frombork_sdm"}]
set partition_path [expr {[info exists ::env(PARTITION_DATABASE)] ? $::env(PARTITION_DATABASE) : "build/$partition_level/final.odb"}]
set top_path [expr {[info exists ::env(TOP_DATABASE)] ? $::env(TOP_DATABASE) : "build/$top_level/final.odb"}]
set max_pairs 64
set max_flops 1200
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc read_block {path} {
  if {![file exists $path]} {
    puts "scan: missing $path"
    puts "scan: FAIL"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc passes {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
set clock_ports {}
proc clock_port {net} {
  global clock_ports
  if {$net eq "NULL"} {
    return untraced
  }
  set key [$net getName]
  if {[dict exists $clock_ports $key]} {
    return [dict get $clock_ports $key]
  }
  set port untraced
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[passes $master]} {
      set port [clock_port [[$inst findITerm A] getNet]]
    } elseif {[string match ICG* [$master getName]]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    }
  }
  dict set clock_ports $key $port
  return $port
}

# scan inputs that a net reaches through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list partition $inst $pin]
      } elseif {[passes $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

proc port_index {name} {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

# chains of one level
# a chain of the top that enters a partition takes that partition chain's flops and clock,
# the clock mapped to the top port that feeds the partition's clock pin
proc trace_level {block partition_name partition_chains} {
  global max_flops
  set level [$block getName]
  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_name} {
      incr partitions
    }
  }
  set owner {}
  set used {}
  set chains {}
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend ports [port_index [$bterm getName]]
    }
  }
  set partition_pairs [dict size $partition_chains]
  foreach chain [lsort -integer $ports] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set domains {}
    set last ""
    set segments {}
    set end ""
    set problem ""
    while {$end eq "" && $problem eq ""} {
      set sinks [scan_sinks $net]
      set after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]
      if {[llength $sinks] == 0} {
        set problem "breaks after $after"
        break
      }
      if {[llength $sinks] > 1} {
        set problem "forks after $after into [llength $sinks] scan inputs"
        break
      }
      lassign [lindex $sinks 0] kind object pin
      switch $kind {
        port {
          set end $object
        }
        flop {
          set name [$object getName]
          if {[dict exists $owner $name]} {
            set problem "reaches $name again, already on chain [dict get $owner $name]"
            break
          }
          dict set owner $name $chain
          incr flops
          dict incr domains [clock_port [[$object findITerm CLK] getNet]]
          set last $name
          set net [[$object findITerm QN] getNet]
        }
        partition {
          set index [port_index $pin]
          set segment "[$object getName] chain $index"
          if {[dict exists $used $segment]} {
            set problem "enters $segment again"
            break
          }
          if {![dict exists $partition_chains $index]} {
            set problem "enters $segment, which the partition does not have"
            break
          }
          dict set used $segment $chain
          lappend segments $segment
          set inner [dict get $partition_chains $index]
          if {![dict get $inner sound]} {
            fail "$level chain $chain passes through $segment, which is broken"
          }
          incr flops [dict get $inner flops]
          dict for {port count} [dict get $inner domains] {
            set top_port untraced
            set clock_pin [$object findITerm $port]
            if {$clock_pin ne "NULL"} {
              set top_port [clock_port [$clock_pin getNet]]
            }
            dict incr domains $top_port $count
          }
          set last "[$object getName]/[dict get $inner last]"
          set net [[$object findITerm "scan_out\[$index\]"] getNet]
        }
      }
    }

    if {$problem ne ""} {
      fail "$level chain $chain $problem"
    } elseif {$end ne "scan_out\[$chain\]"} {
      fail "$level chain $chain ends on $end, not scan_out\[$chain\]"
    }
    if {$problem eq "" && $flops == 0} {
      fail "$level chain $chain holds no flop"
    }
    if {$flops > $max_flops} {
      fail "$level chain $chain has $flops flops, over $max_flops"
    }
    if {[dict size $domains] > 1} {
      fail "$level chain $chain mixes clocks: $domains"
    }
    if {[dict exists $domains untraced]} {
      fail "$level chain $chain has [dict get $domains untraced] flops whose clock leads to no port"
    }
    if {[string match *first_stage* $last]} {
      fail "$level chain $chain ends on the synchronizer stage $last"
    }

    # chains 7p to 7p+6 of the top run through partition p, the rest stay in the top
    if {$partition_pairs > 0} {
      set expected {}
      if {$chain < $partitions * $partition_pairs} {
        set expected [list "u_part[expr {$chain / $partition_pairs}] chain [expr {$chain % $partition_pairs}]"]
      }
      if {$problem eq "" && $segments ne $expected} {
        fail "$level chain $chain passes through {$segments}, not {$expected}"
      }
    }

    set clock none
    if {[dict size $domains] == 1} {
      set clock [dict keys $domains]
    } elseif {[dict size $domains] > 1} {
      set clock mixed
    }
    set through [expr {[llength $segments] > 0 ? " through [join $segments {, }]" : ""}]
    set status [expr {$problem eq "" ? "to $end" : $problem}]
    puts [format "scan: %-13s chain %2d %5d flops on %s%s, %s" $level $chain $flops $clock $through $status]
    set sound [expr {$problem eq "" && $end eq "scan_out\[$chain\]"}]
    dict set chains $chain [dict create flops $flops domains $domains last $last sound $sound]
  }

  # every scan flop and every partition chain on exactly one chain
  set loose {}
  set loose_clocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && ![dict exists $owner [$inst getName]]} {
      lappend loose [$inst getName]
      dict incr loose_clocks [clock_port [[$inst findITerm CLK] getNet]]
    }
    if {[$master getName] eq $partition_name} {
      for {set index 0} {$index < $partition_pairs} {incr index} {
        if {![dict exists $used "[$inst getName] chain $index"]} {
          fail "$level: [$inst getName] chain $index is on no chain"
        }
      }
    }
  }
  if {[llength $loose] > 0} {
    fail "$level: [llength $loose] scan flops on no chain ([join $loose_clocks { }]), first [lindex $loose 0]"
  }
  puts [format "scan: %-13s %d chains, %d scan flops of its own on them" $level [dict size $chains] [dict size $owner]]
  return $chains
}

set partition_block [read_block $partition_path]
set partition_name [$partition_block getName]
set partition_chains [trace_level $partition_block $partition_name {}]

set top_block [read_block $top_path]
set top_chains [trace_level $top_block $partition_name $partition_chains]

# pairs at the subsystem's ports
set scan_inputs 0
set scan_outputs 0
foreach bterm [$top_block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr scan_inputs
  } elseif {[string match scan_out* [$bterm getName]]} {
    incr scan_outputs
  }
}
if {$scan_inputs != $scan_outputs} {
  fail "the top has $scan_inputs scan inputs and $scan_outputs scan outputs"
}
if {$scan_inputs > $max_pairs} {
  fail "the top has $scan_inputs scan pairs, over $max_pairs"
}

set longest 0
set total 0
dict for {chain info} $top_chains {
  set longest [expr {max($longest, [dict get $info flops])}]
  incr total [dict get $info flops]
}
puts "scan: $scan_inputs pairs at the top, $total flops on them, the longest chain $longest"
foreach failure $failures {
  puts "scan: miss: $failure"
}
if {[llength $failures] > 0} {
  puts "scan: FAIL"
  exit 1
}
puts "scan: PASS"
