# ECO 2 on the final with ECO 1, in metal alone: writes to read-only registers
#
# Every gate is a spare cell, taken off its tie and wired in; no cell is added,
# removed, moved or resized, and fillers stay where they are. The new register
# ERROR[2] and the logic ahead of it come from a synthesis of the changed
# module with only the spare masters free (scripts/eco2_cone.py lists them).
# Three released functions change by named gates on released nets:
# - the refuse decode: ECO 1's gated ahb_haddr[5], which only the range check
#   reads, is also raised by a write whose index is not 3 or 7, so the released
#   decode refuses a write to a read-only register;
# - the read data: ERROR[2] is ORed into ahb_hrdata[2] while ERROR is read;
# - the ID: bit 0 is 1 again, so ECO 1's gate on it is bypassed.
# ahb_hwdata[2] had no load, so its port takes a spare buffer beside the west
# pins. The spare flop joins the clock net of the released ERROR flops and the
# fabric chain of its nearest chain flop. Only the changed nets are routed
# again; the views are written as the final stage writes them.
#
# Environment: as for every stage, with ECO_START (the final with ECO 1's
# database), ECO_CONE (the listing of scripts/eco2_cone.py) and ECO_CHAINS
# (that database's chain report).
source [file join [file dirname [info script]] backend.tcl]
set report_dir $layout_dir/reports
file mkdir $report_dir
set start [clock seconds]

file copy -force $::env(ECO_START) $layout_dir/eco2_start.odb
read_routed_stage eco2_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_CONE)

# Settings
set eco2(module) u_ahb_regs
set eco2(error_flops) {u_ahb_regs.error_bits[0]$_SDFF_PP0_ u_ahb_regs.error_bits[1]$_SDFF_PP0_}
set eco2(read_flop) {u_ahb_regs.data_phase_read*}
set eco2(index_flops) {u_ahb_regs.data_phase_index[%d]$_DFFE_PP_}
set eco2(reset_terms) {u_fabric_reset_sync.sync_term u_fabric_reset_sync.bypass_term}
set eco2(address_gate) eco1_address5_and
set eco2(id_gate) eco1_hrdata_id_0
set eco2(read_mux) eco1_hrdata_mux_%d
set eco2(error_bit) 2
# Longest output wire, half-perimeter in um, of the spare masters too weak to
# drive any length: at the slow corner a NOR2xp33 reached the 0.32 ns slew
# limit at about 45 um (0.33 ns at 44.5 um, 0.40 ns at 66 um in the second
# release run of 1.2) and a NAND2xp5 at about 80 um, so these keep a margin.
# The assignment below meets them before it shortens the chains.
set eco2(drive_reach) {NOR2xp33 35 AOI22xp5 35 OAI22xp5 35 XOR2xp5 35 NAND2xp5 55}
# The same for the wire that the gates add to a released net whose driver is a
# weak or delay cell: ahb_hwrite's port buffer, an HB1xp67 from hold repair,
# reached 0.319 ns with two spare pins on a first trial of this rule, while in
# the second release run of 1.2 such nets kept under 0.29 ns with up to 25 um
# added to 30 to 50 um of released wire.
set eco2(released_reach) {HB* 30 *xp33_* 25 *xp5_* 30 *xp67_* 30}

# Every cell as it stands, to show at the end that none changed
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                         [$inst getPlacementStatus]]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [llength $found] cells match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc find_named {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco2: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco2: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc port_logic_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco2: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  if {[llength $loads] == 0} {
    error "eco2: port $name has no load"
  }
  return $net
}

proc cell_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  if {$net eq "NULL"} {
    error "eco2: cannot create net $name"
  }
  return $net
}

# The stages of ECO 1 leave its released cells marked dont_touch; a cell whose
# pin moves is freed for the edit and marked again at the end.
set freed {}
proc move_pin {inst pin net} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::freed $inst
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Spare cells
# A spare is free while every input of it but the clock hangs on its
# cluster's tie.
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" &&
        ([$iterm getNet] eq "NULL" || ![string match spare_*_tie [[$iterm getNet] getName]])} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] $inst
  }
}
if {[dict size $spares] == 0} {
  error "eco2: the database has no free spare cells"
}

# The change as gates on nets
# Each gate is a master, its pins' nets, and the pins that the scan stitch
# connects later. New nets are made here; released pins that move to a net are
# recorded with it and moved once the gates are wired.
set gates {}
proc gate {name master connections {later {}}} {
  lappend ::gates [list $name $master $connections $later]
}
set moves {}
proc move_later {inst pin net} {
  lappend ::moves [list $inst $pin $net]
}

# Port buffer of ahb_hwdata[2]
set hwdata_port [$block findBTerm {ahb_hwdata[2]}]
set hwdata_net [$hwdata_port getNet]
if {[llength [$hwdata_net getITerms]] > 0} {
  error "eco2: ahb_hwdata\[2\] has loads already"
}
set hwdata_buffered [new_net eco2_net_hwdata_2]
gate hwdata_buffer BUFx2 [list A $hwdata_net Y $hwdata_buffered]

# Nets of the listing
set net_of [dict create]
foreach entry $eco2_nets {
  lassign $entry name kind
  switch $kind {
    new { dict set net_of $name [new_net $name] }
    port {
      set port [lindex $entry 2]
      if {$port eq {ahb_hwdata[2]}} {
        dict set net_of $name $hwdata_buffered
      } elseif {$port eq "fabric_rst_n"} {
        set reset_net ""
        foreach term $eco2(reset_terms) {
          foreach iterm [[$block findNet [db_name $term]] getITerms] {
            if {[$iterm isInputSignal]} {
              set reset_net [pin_net [$iterm getInst] Y]
            }
          }
        }
        if {$reset_net eq ""} {
          error "eco2: no gate joins $eco2(reset_terms)"
        }
        dict set net_of $name $reset_net
      } else {
        dict set net_of $name [port_logic_net $port]
      }
    }
    register {
      lassign $entry - - register pin
      dict set net_of $name [pin_net [find_inst "$eco2(module).$register\$*"] $pin]
    }
    default { error "eco2: net kind $kind" }
  }
}

# The register, clocked from the net of the released ERROR flops
set error_flops [lmap name $eco2(error_flops) {find_named $name}]
set error_clock [pin_net [lindex $error_flops 0] CLK]
lassign $eco2_register register_name register_master register_pins
array set register_pin $register_pins
set error_n [dict get $net_of $register_pin(QN)]
gate error_register SDFHx1 [list D [dict get $net_of $register_pin(D)] QN $error_n CLK $error_clock] {SI SE}

# Logic of the listing
set address_nand ""
foreach entry $eco2_cells {
  lassign $entry name master connections
  set cell_pins {}
  foreach {pin net_name} $connections {
    lappend cell_pins $pin [dict get $net_of $net_name]
  }
  gate $name [regsub {_ASAP7_75t_\w+$} $master {}] $cell_pins
  # The decode of index 3 and 7, which the refuse term shares
  array unset gate_pin
  array set gate_pin $cell_pins
  if {[string match NAND2* $master] && [lsort [list $gate_pin(A) $gate_pin(B)]] eq
      [lsort [list [port_logic_net {ahb_haddr[2]}] [port_logic_net {ahb_haddr[3]}]]]} {
    set address_nand $gate_pin(Y)
  }
}

# Refuse decode
set address5 [pin_net [find_inst $eco2(address_gate)] Y]
set address_loads {}
foreach iterm [$address5 getITerms] {
  if {[$iterm isInputSignal]} {
    lappend address_loads $iterm
  }
}
if {[llength $address_loads] == 0} {
  error "eco2: ECO 1's gated ahb_haddr\[5\] has no load"
}
if {$address_nand eq ""} {
  set address_nand [new_net eco2_net_index_not_3_7]
  gate refuse_index NAND2xp5 [list A [port_logic_net {ahb_haddr[3]}] B [port_logic_net {ahb_haddr[2]}] Y $address_nand]
}
set refuse_n [new_net eco2_net_address5_refuse_n]
gate refuse_or AOI22xp5 [list A1 $address5 A2 $address5 B1 [port_logic_net ahb_hwrite] B2 $address_nand Y $refuse_n]
set refuse [new_net eco2_net_address5_refuse]
gate refuse_inv INVx2 [list A $refuse_n Y $refuse]
foreach iterm $address_loads {
  move_later [$iterm getInst] [[$iterm getMTerm] getName] $refuse
}

# Read data: ERROR[2] while ERROR (index 3) is read
set read_n [pin_net [find_inst $eco2(read_flop)] QN]
set index_n {}
foreach bit {0 1 2 3} {
  lappend index_n [pin_net [find_named [format $eco2(index_flops) $bit]] QN]
}
set mux [find_inst [format $eco2(read_mux) $eco2(error_bit)]]
set released_value [pin_net $mux Y]
set buffer ""
foreach iterm [$released_value getITerms] {
  if {[$iterm isInputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {[llength [$released_value getITerms]] != 2 || ![string match BUF* [[$buffer getMaster] getName]]} {
  error "eco2: [$released_value getName] does not drive the output buffer alone"
}
set read_low [new_net eco2_net_read_index0]
gate read_index0 NOR2xp33 [list A $read_n B [lindex $index_n 0] Y $read_low]
set error_index1 [new_net eco2_net_error_index1]
gate read_error_index1 NOR2xp33 [list A [lindex $index_n 1] B $error_n Y $error_index1]
set upper_n [new_net eco2_net_index_upper_n]
gate read_index_upper NAND2xp5 [list A [lindex $index_n 2] B [lindex $index_n 3] Y $upper_n]
set error_index1_n [new_net eco2_net_error_index1_n]
gate read_error_index1_inv INVx2 [list A $error_index1 Y $error_index1_n]
set read_high [new_net eco2_net_read_error_high]
gate read_error_high NOR2xp33 [list A $error_index1_n B $upper_n Y $read_high]
set value_n [new_net eco2_net_hrdata_2_n]
gate read_or AOI22xp5 [list A1 $released_value A2 $released_value B1 $read_low B2 $read_high Y $value_n]
set value [new_net eco2_net_hrdata_2]
gate read_inv INVx2 [list A $value_n Y $value]
move_later $buffer A $value

# ID bit 0: ECO 1's gate on it is bypassed
set id_gate [find_inst $eco2(id_gate)]
set id_mux [find_inst [format $eco2(read_mux) 0]]
if {[pin_net $id_mux A2] ne [pin_net $id_gate Y]} {
  error "eco2: [$id_mux getName]/A2 is not driven by [$id_gate getName]"
}
move_later $id_mux A2 [pin_net $id_gate A]

# Assignment of spares to gates
# Each gate first takes the free spare of its master nearest the cells that it
# meets; then gates move to other free spares, or swap with gates of the same
# master, while that shortens the longest chain of wire through the gates and,
# at an equal chain, the weighted sum of the nets' lengths. The spares are weak
# and far apart, so the wire decides the delay, and the chain with the most
# wire decides the slack.
proc point_of {inst} {
  lassign [cell_point $inst] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# What the assignment reads of the gates, derived again when gates are added
set derive_script {
array unset existing
array unset released_driver
array unset level_memo
set fixed [dict create]
set gate_nets {}
foreach entry $gates {
  set nets {}
  foreach {pin net} [lindex $entry 2] {
    lappend nets [$net getName]
    if {![dict exists $fixed [$net getName]]} {
      set points {}
      if {[llength [$net getITerms]] <= 40} {
        foreach iterm [$net getITerms] {
          if {![regexp {^spare_\d+_} [[$iterm getInst] getName]]} {
            lappend points [point_of [$iterm getInst]]
          }
        }
      } else {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend points [point_of [$iterm getInst]]
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      }
      dict set fixed [$net getName] $points
      if {[llength $points] > 0} {
        set existing([$net getName]) 1
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set released_driver([$net getName]) [[[$iterm getInst] getMaster] getName]
          }
        }
      }
    }
  }
  lappend gate_nets [lsort -unique $nets]
}
foreach move $moves {
  lassign $move inst pin net
  dict lappend fixed [$net getName] [point_of $inst]
}
set net_gates [dict create]
for {set g 0} {$g < [llength $gates]} {incr g} {
  foreach name [lindex $gate_nets $g] {
    dict lappend net_gates $name $g
  }
}

# Weights: a net counts by the square of the number of gates on the longest
# path through it, so that the deep decode ahead of the register sits closest.
set output_of {}
for {set g 0} {$g < [llength $gates]} {incr g} {
  foreach {pin net} [lindex $gates $g 2] {
    if {$pin in {Y QN}} {
      dict set output_of $g [$net getName]
    }
  }
}
proc gate_level {g direction} {
  global gates output_of net_gates level_memo
  if {[info exists level_memo($g,$direction)]} {
    return $level_memo($g,$direction)
  }
  set best 0
  set out [dict get $output_of $g]
  foreach {pin net} [lindex $gates $g 2] {
    set name [$net getName]
    if {($direction eq "up") == ($pin in {Y QN})} {
      continue
    }
    foreach other [dict get $net_gates $name] {
      if {$other == $g || [lindex $gates $other 0] eq "error_register"} {
        continue
      }
      if {$direction eq "up" && [dict get $output_of $other] eq $name ||
          $direction eq "down" && [dict get $output_of $other] ne $name} {
        set best [expr {max($best, [gate_level $other $direction])}]
      }
    }
  }
  set level_memo($g,$direction) [expr {$best + 1}]
  return $level_memo($g,$direction)
}
set weight [dict create]
for {set g 0} {$g < [llength $gates]} {incr g} {
  if {[lindex $gates $g 0] eq "error_register"} {
    set depth 1
  } else {
    set depth [expr {[gate_level $g up] + [gate_level $g down] - 1}]
  }
  foreach name [lindex $gate_nets $g] {
    if {![dict exists $weight $name] || [dict get $weight $name] < $depth * $depth} {
      dict set weight $name [expr {$depth * $depth}]
    }
  }
}

proc net_length {name} {
  global fixed net_gates place existing
  # A released net gains each gate's pin at its nearest released pin.
  if {[info exists existing($name)]} {
    set total 0.0
    foreach g [dict get $net_gates $name] {
      lassign $place($g) x y
      set nearest 1e9
      foreach point [dict get $fixed $name] {
        set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      }
      set total [expr {$total + $nearest}]
    }
    return $total
  }
  set xs {}
  set ys {}
  foreach point [dict get $fixed $name] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  foreach g [dict get $net_gates $name] {
    lappend xs [lindex $place($g) 0]
    lappend ys [lindex $place($g) 1]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc gates_length {list} {
  global gate_nets
  set names {}
  foreach g $list {
    lappend names {*}[lindex $gate_nets $g]
  }
  set total 0.0
  foreach name [lsort -unique $names] {
    set total [expr {$total + [dict get $::weight $name] * [net_length $name]}]
  }
  return $total
}

# Longest chain of wire from a released pin through the gates, drivers first.
# The register ends a chain and starts another.
set driver_of [dict create]
dict for {g name} $output_of {
  dict set driver_of $name $g
}
set gate_inputs [dict create]
set waiting [dict create]
for {set g 0} {$g < [llength $gates]} {incr g} {
  set inputs {}
  if {[lindex $gates $g 0] ne "error_register"} {
    foreach {pin net} [lindex $gates $g 2] {
      if {$pin ni {Y QN}} {
        lappend inputs [$net getName]
      }
    }
  }
  dict set gate_inputs $g $inputs
  dict set waiting $g [llength [lmap name $inputs {expr {[dict exists $driver_of $name] ? 1 : [continue]}}]]
}
set topo {}
set ready [dict keys [dict filter $waiting value 0]]
while {[llength $ready] > 0} {
  set ready [lassign $ready g]
  lappend topo $g
  dict for {other inputs} $gate_inputs {
    foreach name $inputs {
      if {$name eq [dict get $output_of $g]} {
        dict incr waiting $other -1
        if {[dict get $waiting $other] == 0} {
          lappend ready $other
        }
      }
    }
  }
}
if {[llength $topo] != [llength $gates]} {
  error "eco2: the gates form a loop"
}
}
eval $derive_script

proc longest_chain {} {
  global topo gate_inputs output_of driver_of
  set worst 0.0
  foreach g $topo {
    set start 0.0
    foreach name [dict get $gate_inputs $g] {
      if {[dict exists $driver_of $name]} {
        set start [expr {max($start, $reach([dict get $driver_of $name]))}]
      } else {
        set start [expr {max($start, [net_length $name])}]
      }
    }
    set reach($g) [expr {$start + [net_length [dict get $output_of $g]]}]
    set worst [expr {max($worst, $reach($g))}]
  }
  return $worst
}

# Weak drivers and their reach: each gate's output net with a weak master, and
# each released net with a weak released driver that gains gate pins
proc weak_nets {} {
  global gates output_of eco2 released_driver net_gates
  set found {}
  dict for {g name} $output_of {
    set master [lindex $gates $g 1]
    if {[dict exists $eco2(drive_reach) $master]} {
      lappend found [list $name [dict get $eco2(drive_reach) $master] $g $master]
    }
  }
  foreach name [array names released_driver] {
    if {![dict exists $net_gates $name]} {
      continue
    }
    foreach {pattern reach} $eco2(released_reach) {
      if {[string match $pattern $released_driver($name)]} {
        lappend found [list $name $reach "" $released_driver($name)]
        break
      }
    }
  }
  return $found
}

# Wire beyond the reach of weak drivers, summed over their nets
proc drive_excess {} {
  set excess 0.0
  foreach entry [weak_nets] {
    lassign $entry name reach
    set excess [expr {$excess + max(0.0, [net_length $name] - $reach)}]
  }
  return $excess
}

# True when the cost {excess chain sum} is lower than the other by more than noise
proc cheaper {cost other} {
  lassign $cost excess chain sum
  lassign $other other_excess other_chain other_sum
  if {$excess < $other_excess - 0.01} {
    return 1
  }
  if {$excess > $other_excess + 0.01} {
    return 0
  }
  if {$chain < $other_chain - 0.01} {
    return 1
  }
  return [expr {abs($chain - $other_chain) <= 0.01 && $sum < $other_sum - 1e-6}]
}
proc assignment_cost {} {
  return [list [drive_excess] [longest_chain] [gates_length $::order]]
}

# First choice, inputs first, for every gate not yet on a spare
set taken [dict create]
set assign_script {
set order [lreverse [lsearch -all [lmap entry $gates {expr 1}] 1]]
foreach g $order {
  if {[info exists spare_of($g)]} {
    continue
  }
  lassign [lindex $gates $g] name master
  set xs {}
  set ys {}
  foreach net_name [lindex $gate_nets $g] {
    foreach point [dict get $fixed $net_name] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    foreach other [dict get $net_gates $net_name] {
      if {[info exists place($other)]} {
        lappend xs [lindex $place($other) 0]
        lappend ys [lindex $place($other) 1]
      }
    }
  }
  if {[llength $xs] == 0} {
    set target [point_of [lindex $error_flops 0]]
  } else {
    set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set best ""
  foreach inst [dict get $spares $master] {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    set distance [expr {hypot([lindex [point_of $inst] 0] - [lindex $target 0], [lindex [point_of $inst] 1] - [lindex $target 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2: no free spare $master is left for $name"
  }
  set spare_of($g) $best
  set place($g) [point_of $best]
  dict set taken [$best getName] $g
}
set first_length [gates_length $order]
set first_chain [longest_chain]
set first_excess [drive_excess]

# Moves and swaps while they shorten the wires
for {set round 0} {$round < 20} {incr round} {
  set improved 0
  foreach g $order {
    lassign [lindex $gates $g] name master
    set best_cost [assignment_cost]
    set best ""
    foreach inst [dict get $spares $master] {
      if {$inst eq $spare_of($g)} {
        continue
      }
      lassign [point_of $inst] x y
      if {abs($x - [lindex $place($g) 0]) + abs($y - [lindex $place($g) 1]) > 80} {
        continue
      }
      set other [expr {[dict exists $taken [$inst getName]] ? [dict get $taken [$inst getName]] : ""}]
      set saved $place($g)
      set place($g) [list $x $y]
      if {$other ne ""} {
        set place($other) $saved
      }
      set cost [assignment_cost]
      set place($g) $saved
      if {$other ne ""} {
        set place($other) [point_of $inst]
      }
      if {[cheaper $cost $best_cost]} {
        set best_cost $cost
        set best $inst
      }
    }
    if {$best ne ""} {
      set old $spare_of($g)
      set other [expr {[dict exists $taken [$best getName]] ? [dict get $taken [$best getName]] : ""}]
      dict unset taken [$old getName]
      if {$other ne ""} {
        set spare_of($other) $old
        set place($other) [point_of $old]
        dict set taken [$old getName] $other
      }
      set spare_of($g) $best
      set place($g) [point_of $best]
      dict set taken [$best getName] $g
      set improved 1
    }
  }
  if {!$improved} {
    break
  }
}
puts [format "eco2: %d gates on spares, longest chain %.0f um and weighted wire %.0f um at first, %.0f and %.0f um after %d rounds" \
        [llength $gates] $first_chain $first_length [longest_chain] [gates_length $order] $round]
puts [format "eco2: weak drivers' wire beyond their reach %.1f um at first, %.1f um after" $first_excess [drive_excess]]
}
eval $assign_script

# Weak drivers left beyond their reach
# Clusters stand about 44 um apart, so a weak gate whose loads lie in another
# cluster cannot always keep its wire short. Such a gate drives a spare BUFx2
# instead, which then drives the wire, and the assignment runs again with the
# buffers, the gates already placed keeping their spares as a start.
# A released net over its reach is met the same way: the gates' pins on it
# move to a new net, which a spare BUFx2 on the released net drives.
proc over_reach {} {
  global gates spare_of
  set found {}
  foreach entry [weak_nets] {
    lassign $entry name reach g master
    if {[net_length $name] > $reach + 0.01} {
      set by [expr {$g eq "" ? "released $master" : "[lindex $gates $g 0] ($master on [$spare_of($g) getName])"}]
      puts [format "eco2: %s drives %.1f um on %s, over its reach of %s um" $by [net_length $name] $name $reach]
      lappend found [list $name $g]
    }
  }
  return $found
}
set drive_buffers 0
foreach entry [over_reach] {
  lassign $entry name driver
  set buffer_net [new_net eco2_net_drive_[incr drive_buffers]]
  for {set g 0} {$g < [llength $gates]} {incr g} {
    set connections {}
    foreach {pin net} [lindex $gates $g 2] {
      set output [expr {$pin in {Y QN}}]
      if {[$net getName] eq $name && ($driver eq "" ? !$output : $g == $driver && $output)} {
        set original $net
        set net $buffer_net
      }
      lappend connections $pin $net
    }
    lset gates $g 2 $connections
  }
  if {$driver eq ""} {
    gate drive_$drive_buffers BUFx2 [list A $original Y $buffer_net]
  } else {
    gate [lindex $gates $driver 0]_drive BUFx2 [list A $buffer_net Y $original]
  }
}
if {$drive_buffers > 0} {
  puts "eco2: $drive_buffers weak gates drive a spare buffer; assignment again"
  eval $derive_script
  eval $assign_script
  over_reach
}
if {[drive_excess] > 0.01} {
  error "eco2: a weak spare drives more wire than its reach allows"
}

# Wiring
global_route -start_incremental
set spare_uses {}
foreach g $order {
  lassign [lindex $gates $g] name master connections later
  set inst $spare_of($g)
  foreach {pin net} $connections {
    if {[$inst findITerm $pin] eq "NULL"} {
      error "eco2: $master has no pin $pin"
    }
    move_pin $inst $pin $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tie [[$iterm getNet] getName]]
        && [[$iterm getMTerm] getName] ni $later} {
      error "eco2: [$inst getName]/[[$iterm getMTerm] getName] is left on its tie"
    }
  }
  set farthest 0.0
  foreach net_name [lindex $gate_nets $g] {
    foreach point [concat [dict get $fixed $net_name] [lmap other [dict get $net_gates $net_name] {set place($other)}]] {
      set farthest [expr {max($farthest, hypot([lindex $point 0] - [lindex $place($g) 0], [lindex $point 1] - [lindex $place($g) 1]))}]
    }
  }
  lappend spare_uses [list $name [$inst getName] [[$inst getMaster] getName] $farthest]
  if {$name eq "error_register"} {
    set flop $inst
  }
  if {$name eq "hwdata_buffer"} {
    puts "eco2: ahb_hwdata\[2\] buffered by [$inst getName]"
  }
}
foreach move $moves {
  move_pin {*}$move
}
puts "eco2: ERROR\[$eco2(error_bit)\] is [$flop getName], clocked by [$error_clock getName]"
puts "eco2: [llength $address_loads] loads of [$address5 getName] take the refuse term; ID bit 0 bypasses [$id_gate getName]"

# Scan: the flop goes into the chain of the nearest fabric chain flop, ahead of it
proc read_chains {path} {
  set chains {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[lindex $line 0] eq "chain"} {
      lappend chains [list [lrange $line 0 4] {}]
    } else {
      set last [lindex $chains end]
      lset chains end [list [lindex $last 0] [concat [lindex $last 1] [list [string trim $line]]]]
    }
  }
  close $handle
  return $chains
}
set chains [read_chains $::env(ECO_CHAINS)]
lassign [cell_point $flop] fx fy
set neighbour ""
set neighbour_distance 0
foreach chain $chains {
  if {[lindex $chain 0 4] ne "clk_fabric"} {
    continue
  }
  foreach name [lindex $chain 1] {
    set other [$block findInst $name]
    if {$other eq "NULL"} {
      error "eco2: chain flop $name is not in the database"
    }
    lassign [cell_point $other] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$neighbour eq "" || $distance < $neighbour_distance} {
      set neighbour $other
      set neighbour_distance $distance
    }
  }
}
set scan_in [pin_net $neighbour SI]
move_pin $neighbour SI [pin_net $flop QN]
move_pin $flop SI $scan_in
move_pin $flop SE [pin_net $neighbour SE]
set handle [open $layout_dir/scan_chains.txt w]
puts $handle "# chain scan_in scan_out clock length, then the flops from scan_in to scan_out"
puts $handle "# written by flow/eco2.tcl: the chains of the final with ECO 1 with the spare flop inserted"
set longest 0
foreach chain $chains {
  set flops {}
  foreach name [lindex $chain 1] {
    if {$name eq [$neighbour getName]} {
      lappend flops [$flop getName]
    }
    lappend flops $name
  }
  puts $handle [join [lreplace [lindex $chain 0] 5 5 [llength $flops]] " "]
  foreach name $flops {
    puts $handle "  $name"
  }
  set longest [expr {max($longest, [llength $flops])}]
}
close $handle
puts "eco2: [$flop getName] ahead of [$neighbour getName] in its chain, longest chain $longest flops"
if {$longest > $scan(max_length)} {
  error "eco2: a chain of $longest flops is over $scan(max_length)"
}

foreach inst [lsort -unique $freed] {
  $inst setDoNotTouch 1
}

# No cell added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    puts "eco2: cell $name was added"
    incr changed
  } elseif {[dict get $released $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                                 [$inst getPlacementStatus]]} {
    puts "eco2: cell $name changed"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $released]} {
  error "eco2: $changed cells changed, [llength [$block getInsts]] cells against [dict size $released]"
}

# Spares used, with their distance to the place they were wanted at
set handle [open $report_dir/eco2_spares.rpt w]
puts $handle "# function spare master farthest_pin_um, written by flow/eco2.tcl"
foreach entry $spare_uses {
  puts $handle [format "%s %s %s %.2f" {*}$entry]
}
close $handle
puts "eco2: [llength $spare_uses] spares used, farthest pin\
  [format %.1f [tcl::mathfunc::max {*}[lmap entry $spare_uses {lindex $entry 3}]]] um from its spare"

# Routing of the changed nets alone
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco2: [dict size $touched] nets to route again"
set handle [open $layout_dir/eco2_nets.txt w]
puts $handle "# Nets whose pins ECO 2 changed, written by flow/eco2.tcl"
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
global_route -end_incremental -congestion_report_file $report_dir/eco2_congestion.rpt
global_connect
set_thread_count $route(threads)
detailed_route -output_drc $report_dir/eco2_drc.rpt -verbose 1
puts "eco2 detailed route: [drc_count $report_dir/eco2_drc.rpt] violations"
check_placement
check_macros
check_supplies

# Views
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [get_lib_cells {FILLER* DECAP*}] $layout_dir/final.v
drt::check_drc -output_file $report_dir/final_drc.rpt
puts "final: [drc_count $report_dir/final_drc.rpt] routing violations"
check_antennas -report_file $report_dir/final_antenna.rpt

# Timing of every endpoint on extracted wires
extract_wires final
pick_port_references final $layout_dir/final.spef {SS TT FF} final
use_port_references final
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_max_transition $eco(slew_target) [current_design]
read_extracted $layout_dir/final.spef
report_port_references final
report_stage_timing final
report_clock_tree "final" final
report_bank_skew [bank_input_registers] $report_dir/final_bank_skew.rpt
report_utilization "final"
report_design_area

# Slew on every pin of the changed nets, worst over the corners
set slew_over 0
set slew_worst 0.0
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set slew_worst [expr {max($slew_worst, $slew)}]
    if {$slew > $eco(slew_target)} {
      puts [format "eco2: slew %.1f ps at %s, over %s ps" $slew [get_full_name $pin] $eco(slew_target)]
      incr slew_over
    }
  }
}
puts [format "eco2: worst slew on the changed nets %.1f ps, %d pins over %s ps" $slew_worst $slew_over $eco(slew_target)]
if {$slew_over > 0} {
  error "eco2: $slew_over pins of the changed nets are over the slew target"
}

# New and changed paths at both corners
set handle [open $report_dir/eco2_paths.rpt w]
puts $handle "# endpoint or pin, corner, setup_ps hold_ps, written by flow/eco2.tcl"
set ends [list -to [get_pins [$flop getName]/D] -to [get_ports {ahb_hrdata[2]}] -to [get_ports {ahb_hrdata[0]}]]
foreach iterm $address_loads {
  lappend ends -through [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
foreach corner [dict keys $timing_corners] {
  foreach {kind object} $ends {
    set name [get_full_name $object]
    set setup [worst_slack_in [report_text report_checks -corner $corner -path_delay max $kind $object -format end]]
    set hold [worst_slack_in [report_text report_checks -corner $corner -path_delay min $kind $object -format end]]
    puts $handle "[string range $kind 1 end] $name $corner $setup $hold"
  }
  foreach port {ahb_hwdata[2] ahb_hwdata[1]} {
    set hold [worst_slack_in [report_text report_checks -corner $corner -path_delay min -from [get_ports $port] -format end]]
    puts $handle "from $port $corner hold $hold"
    report_checks -corner $corner -path_delay min -from [get_ports $port] -fields {cap slew} \
      > $report_dir/eco2_hold_[regsub -all {\W} $port _]_$corner.rpt
  }
}
close $handle
puts "eco2 stage: [expr {[clock seconds] - $start}] s"
