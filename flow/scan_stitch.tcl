# Scan chain stitching by location
# Chains keep to one clock domain, found by tracing each scan flop's clock pin
# back through buffers, inverters and clock gates to its port. Each chain runs
# west in the upper half of its horizontal band and back east in the lower half,
# so it starts and ends near its pins on the east edge.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  global clock_root_of
  set key [$net getName]
  if {[info exists clock_root_of($key)]} {
    return $clock_root_of($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set root "undriven:$key"
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input ""
      if {[regexp {^ICG} $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set input [$inst findITerm A]
      }
      if {$input ne "" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      } else {
        set root "[$inst getName]/[[$driver getMTerm] getName]"
      }
    }
  }
  set clock_root_of($key) $root
  return $root
}

# A flop whose D comes straight from a flop of another domain is a
# synchronizer's first stage.
proc source_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|ASYNC)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The clock gate, or the clock port, that drives a flop's clock net. Stitching
# is still ahead of the clock tree, so that is the net's own driver.
proc clock_gate_of {clock_net} {
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return port
}

# Scan flops by clock domain
set flops_of [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set root [clock_root $clock_net]
  lassign [centre $inst] x y
  set gate [clock_gate_of $clock_net]
  dict lappend flops_of $root [list [$inst getName] $x $y $gate]
  dict set domain_of [$inst getName] $root
}
set flop_total 0
dict for {root flops} $flops_of {
  incr flop_total [llength $flops]
  puts "scan domain $root: [llength $flops] flops"
}

set first_stage [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $domain_of [$inst getName]]} {
    continue
  }
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  set source [source_flop $data_net]
  if {$source eq ""} {
    continue
  }
  set source_domain ""
  if {[dict exists $domain_of [$source getName]]} {
    set source_domain [dict get $domain_of [$source getName]]
  } else {
    set source_domain [clock_root [[$source findITerm CLK] getNet]]
  }
  if {$source_domain ne [dict get $domain_of [$inst getName]]} {
    dict set first_stage [$inst getName] 1
  }
}
puts "synchronizer first stages: [dict size $first_stage]"

# Chains per domain
# Each domain gets chains in proportion to its flops, and at least enough to
# keep every chain within the length limit.
set chain_count [dict create]
set assigned 0
dict for {root flops} $flops_of {
  set least [expr {int(ceil([llength $flops] / double($scan(max_length))))}]
  set share [expr {int(round($scan(chains) * [llength $flops] / double($flop_total)))}]
  dict set chain_count $root [expr {max($least, $share, 1)}]
  incr assigned [dict get $chain_count $root]
}
while {$assigned != $scan(chains)} {
  set best ""
  set best_load 0
  dict for {root flops} $flops_of {
    set count [dict get $chain_count $root]
    if {$assigned > $scan(chains)} {
      set load [expr {$count > 1 ? [llength $flops] / double($count - 1) : 1e9}]
      if {$load <= $scan(max_length) && ($best eq "" || $load < $best_load)} {
        set best $root
        set best_load $load
      }
    } else {
      set load [expr {[llength $flops] / double($count)}]
      if {$best eq "" || $load > $best_load} {
        set best $root
        set best_load $load
      }
    }
  }
  if {$best eq ""} {
    error "cannot fit $flop_total flops into $scan(chains) chains of at most $scan(max_length)"
  }
  dict incr chain_count $best [expr {$assigned > $scan(chains) ? -1 : 1}]
  incr assigned [expr {$assigned > $scan(chains) ? -1 : 1}]
}

# Order within each chain
# A link between flops behind different clock gates needs hold cells, because
# their clocks part near the root and the derates make the parted latency
# pessimistic (13,800 hold cells with chains ordered by location alone). Taking
# each gate's flops as one block instead quadrupled the scan wire and stopped
# global routing. So each chain is a band of the domain by height, walked from
# flop to nearest flop, where a step to another gate's flop counts
# scan(gate_penalty) um longer than it is.
proc chain_walk {members} {
  global scan
  set cell $scan(walk_bucket)
  set buckets [dict create]
  set start 0
  set index 0
  foreach entry $members {
    lassign $entry name x y gate
    dict lappend buckets [list [expr {int($x / $cell)}] [expr {int($y / $cell)}]] $index
    if {$x > [lindex $members $start 1]} {
      set start $index
    }
    incr index
  }
  set order {}
  set current $start
  set left [llength $members]
  while {1} {
    lassign [lindex $members $current] name x y gate
    lappend order $name
    set key [list [expr {int($x / $cell)}] [expr {int($y / $cell)}]]
    set list [dict get $buckets $key]
    dict set buckets $key [lreplace $list [lsearch -exact -integer $list $current] [lsearch -exact -integer $list $current]]
    incr left -1
    if {$left == 0} {
      break
    }
    lassign $key bx by
    set best -1
    set best_cost 1e30
    for {set ring 0} {($ring - 1) * $cell <= $best_cost} {incr ring} {
      for {set ix [expr {$bx - $ring}]} {$ix <= $bx + $ring} {incr ix} {
        for {set iy [expr {$by - $ring}]} {$iy <= $by + $ring} {incr iy} {
          if {max(abs($ix - $bx), abs($iy - $by)) != $ring || ![dict exists $buckets [list $ix $iy]]} {
            continue
          }
          foreach other [dict get $buckets [list $ix $iy]] {
            lassign [lindex $members $other] other_name ox oy other_gate
            set cost [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$other_gate ne $gate} {
              set cost [expr {$cost + $scan(gate_penalty)}]
            }
            if {$cost < $best_cost} {
              set best_cost $cost
              set best $other
            }
          }
        }
      }
    }
    set current $best
  }
  return $order
}

set chains {}
dict for {root flops} $flops_of {
  set count [dict get $chain_count $root]
  set by_y [lsort -real -index 2 $flops]
  set total [llength $by_y]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $by_y $first $last]
    set order [chain_walk $members]
    # No chain may end on a synchronizer's first stage.
    for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
      if {![dict exists $first_stage [lindex $order $k]]} {
        break
      }
    }
    if {$k < 0} {
      error "chain in $root holds only synchronizer first stages"
    }
    set tail [lindex $order $k]
    set order [concat [lreplace $order $k $k] [list $tail]]
    set sum_y 0.0
    foreach entry $members {
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    lappend chains [list [expr {$sum_y / [llength $members]}] $root $order]
  }
}

# The tie-off of a scan output, often a port buffer behind a tie cell, is left
# without loads once the port is taken away: remove it, net by net.
proc remove_dead_drivers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitching
# Chains take the scan ports in the order of their mean height, matching the
# pins, which rise with the index along the east edge.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_[lindex $vt_tags 0]]
set report [open $layout_dir/scan_chains.txt w]
puts $report "# chain scan_in scan_out clock length, then the flops from scan_in to scan_out"
set index 0
set longest 0
# The chains of scan(last_domain) take the last ports, which the SDC times
# against that domain's clock.
set ordered {}
foreach chain [lsort -real -index 0 $chains] {
  if {[lindex $chain 1] ne $scan(last_domain)} {
    lappend ordered $chain
  }
}
foreach chain [lsort -real -index 0 $chains] {
  if {[lindex $chain 1] eq $scan(last_domain)} {
    lappend ordered $chain
  }
}
foreach chain $ordered {
  lassign $chain mean root order
  set in_port [$block findBTerm $scan(in_port)\[$index\]]
  set out_port [$block findBTerm $scan(out_port)\[$index\]]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no scan port pair $index"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan(in_port)\[$index\]]
    $in_port connect $net
  }
  foreach name $order {
    set inst [$block findInst $name]
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $net
    set net [net_of [$inst findITerm QN] ${name}_scan_q]
  }

  # The port was tied off before stitching; a buffer from the last flop drives it now.
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dead_drivers $old_net
  }
  set out_net [odb::dbNet_create $block scan_out_net_$index]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set last [$block findInst [lindex $order end]]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts $report "chain $index $scan(in_port)\[$index\] $scan(out_port)\[$index\] $root [llength $order]"
  foreach name $order {
    puts $report "  $name"
  }
  set longest [expr {max($longest, [llength $order])}]
  incr index
}
close $report
puts "scan stitch: $index chains, $flop_total flops, longest $longest"

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      break
    }
  }
}
