# ECO 1 on the final's routed database: the fill stall counter
#
# Adds the registers that the changed RTL holds and the released one does not,
# with the logic ahead of them as synthesis built it (scripts/eco_cones.py lists
# both), and changes three functions by new gates alone:
# - the read data: each ahb_hrdata bit takes the new copy word when the data
#   phase index's new top bit is set, by an AND-OR gate between the released
#   read mux and the bit's output buffer; the ID's two low bits are mended at
#   the same place;
# - the refuse decode: the released decode reads ahb_haddr[5] only in its
#   range check (offsets 0x020 and above). Its loads take a gated copy that is
#   low for a valid access at 0x020, so the released decode answers that
#   offset as it did the ID's, and the new top index bit tells them apart.
# Every object is found by query on the released database. No released cell is
# moved, resized or removed: released cells are locked while the new ones are
# legalized into the sites that fillers give up, and the database is filled
# again at the end. New flops are scan flops, each stitched into the chain of
# its clock ahead of the nearest flop of that chain.
#
# The result takes the routed stage's name (5_route), so that the released ECO
# repair and final stages run on it unchanged, with flow/eco1_hooks.tcl keeping
# the released cells as they are.
#
# Environment: as for every stage, with ECO_START (the released final database),
# ECO_CELLS (the listing of scripts/eco_cones.py), ECO_CHAINS (the released
# chain report) and ECO1_ROUTER_HOOKS (the router's hook file, which this stage
# takes in place of the later stages' hooks).
set ::env(LAYOUT_HOOKS) $::env(ECO1_ROUTER_HOOKS)
source [file join [file dirname [info script]] backend.tcl]

# Settings
set eco1(flop_master) {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$}
# Released registers whose clock net a new register of a port clock shares,
# and the released gate whose clock net the new gate shares, by name
set eco1(clock_siblings) [list \
  {u_cdc.fill_stall_event$_SDFF_PP0_} {u_cdc.stall_event$_SDFF_PP0_} \
  {u_ahb_regs.data_phase_index[3]$_DFFE_PP_} {u_ahb_regs.data_phase_index[2]$_DFFE_PP_} \
  {u_cdc.u_fill_stall_gate.u_icg} {u_cdc.g_counter[2].u_gate.u_icg}]
# The copy word's first new bit, and the read mux's registers
set eco1(copy_flops) {u_cdc.snap_copy[%d]$_DFF_P_}
set eco1(copy_first_bit) 129
set eco1(read_flop) {u_ahb_regs.data_phase_read*}
set eco1(index_flops) {u_ahb_regs.data_phase_index[%d]$_DFFE_PP_}
set eco1(unavailable_flop) {u_cdc.core_unavailable*}
set eco1(new_id) 0x54425302
set eco1(released_id) 0x54425301
set eco1(max_displacement) {60 20}
# First places of new registers beside their released counterparts: the same
# bit of the stall counter and of its held and copied words (bit - 32), and the
# neighbouring event flop and index bit. A regexp on the new name, the released
# name with %d for the bit, and the bit's offset.
set eco1(anchors) [list \
  {^u_cdc\.fill_stall_count\[(\d+)\]} {u_cdc.g_counter[2].value[%d]$_SDFF_PP0_} 0 \
  {^u_cdc\.snap_held\[(\d+)\]} {u_cdc.snap_held[%d]$_DFF_P_} -32 \
  {^u_cdc\.snap_copy\[(\d+)\]} {u_cdc.snap_copy[%d]$_DFF_P_} -32 \
  {^u_cdc\.fill_stall_event()} {u_cdc.stall_event$_SDFF_PP0_} 0 \
  {^u_ahb_regs\.data_phase_index\[(3)\]} {u_ahb_regs.data_phase_index[%d]$_DFFE_PP_} -1]
# Setup margin of the new logic on placement estimates
set eco1(setup_margin) 40
# The count's flops start its carry chain with a fanout of three or four, and
# an SDFHx1 took 115 ps from clock to output at the slow corner there, which
# left the chain 3 ps short after repair; they take the x3 size.
set eco1(count_flops) {u_cdc.fill_stall_count[[]*}
set eco1(count_flop_size) 3

set report_dir $layout_dir/reports
file mkdir $report_dir
set start [clock seconds]

file copy -force $::env(ECO_START) $layout_dir/eco1_start.odb
read_routed_stage eco1_start
set block [ord::get_db_block]
source $::env(ECO_CELLS)

# Released cells, with their masters, places and states
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [$inst getOrient] [$inst getPlacementStatus]]
}
set handle [open $layout_dir/eco1_released.txt w]
puts $handle "# Cells of the released final database, written by flow/eco1.tcl"
foreach name [lsort [dict keys $released]] {
  if {![string match FILLER_* $name]} {
    puts $handle $name
  }
}
close $handle

# The database escapes a name's brackets, as the DEF does.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# One cell by a pattern on its name without escapes
proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] cells match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc find_named {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# The net that an input port reaches its logic by: the output of its port
# buffer where there is one, else the port's own net
proc port_logic_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco1: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

# Nets whose pins change, for the router
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_cell {master_name name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1: $master_name has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  lappend ::eco1_new $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  if {$net eq "NULL"} {
    error "eco1: cannot create net $name"
  }
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
}

set global_start [clock seconds]
remove_fillers
global_route -start_incremental

# Nets of the listing
set eco1_new {}
set net_of [dict create]
foreach entry $eco_nets {
  set name [lindex $entry 0]
  switch [lindex $entry 1] {
    new { dict set net_of $name [new_net $name] }
    pin { dict set net_of $name [pin_net [find_named [lindex $entry 2]] [lindex $entry 3]] }
    port { dict set net_of $name [port_logic_net [lindex $entry 2]] }
    default { error "eco1: net kind [lindex $entry 1]" }
  }
}

# Cells of the listing; flops become scan flops, with SE and SI joined below
set new_flops {}
foreach entry $eco_cells {
  lassign $entry name master connections
  if {[regexp $eco1(flop_master) $master -> drive vt]} {
    if {[string match $eco1(count_flops) $name]} {
      set drive $eco1(count_flop_size)
    }
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set nets {}
  foreach {pin net_name} $connections {
    lappend nets $pin [dict get $net_of $net_name]
  }
  set inst [new_cell $master $name $nets]
  if {[string match SDFH* $master]} {
    lappend new_flops $inst
  }
}
set listed_cells [llength $eco1_new]

# Read data and ID
set index3 ""
set copy_bits {}
foreach entry $eco_outputs {
  lassign $entry register pin net_name
  if {$register eq [format $eco1(index_flops) 3]} {
    set index3 [dict get $net_of $net_name]
  }
  if {[regexp {^u_cdc\.snap_copy\[(\d+)\]} $register -> bit]} {
    dict set copy_bits [expr {$bit - $eco1(copy_first_bit)}] [dict get $net_of $net_name]
  }
}
if {$index3 eq "" || [dict size $copy_bits] != 32} {
  error "eco1: the listing lacks the new index bit or the copy word ([dict size $copy_bits] bits)"
}
set read_n [pin_net [find_inst $eco1(read_flop)] QN]
set index_n {}
foreach bit {0 1 2} {
  lappend index_n [pin_net [find_named [format $eco1(index_flops) $bit]] QN]
}
# QN outputs: index3 and read_n are low-true, as are the copy bits
set select_n [new_net eco1_net_read_new_n]
new_cell OR2x2_ASAP7_75t_R eco1_read_new_or [list A $index3 B $read_n Y $select_n]
set index_not0 [new_net eco1_net_index_not0]
new_cell NAND3x1_ASAP7_75t_R eco1_index0_nand [concat A [lindex $index_n 0] B [lindex $index_n 1] C [lindex $index_n 2] Y $index_not0]
set id_n [new_net eco1_net_id_read_n]
new_cell OR2x2_ASAP7_75t_R eco1_id_read_or [list A $read_n B $index_not0 Y $id_n]
set id [new_net eco1_net_id_read]
new_cell INVx1_ASAP7_75t_R eco1_id_read_inv [list A $id_n Y $id]

set id_changes [expr {$eco1(new_id) ^ $eco1(released_id)}]
for {set bit 0} {$bit < 32} {incr bit} {
  set port [$block findBTerm "ahb_hrdata\[$bit\]"]
  set port_net [$port getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco1: ahb_hrdata\[$bit\] has no output buffer"
  }
  set released_value [pin_net $buffer A]
  # The ID's changed bits at index 0
  if {($id_changes >> $bit) & 1} {
    set mended [new_net eco1_net_hrdata_id_$bit]
    if {($eco1(new_id) >> $bit) & 1} {
      new_cell OR2x2_ASAP7_75t_R eco1_hrdata_id_$bit [list A $released_value B $id Y $mended]
    } else {
      new_cell AND2x2_ASAP7_75t_R eco1_hrdata_id_$bit [list A $released_value B $id_n Y $mended]
    }
    set released_value $mended
  }
  set copy_value [new_net eco1_net_hrdata_copy_$bit]
  new_cell NOR2x1_ASAP7_75t_R eco1_hrdata_copy_$bit [list A $select_n B [dict get $copy_bits $bit] Y $copy_value]
  set value [new_net eco1_net_hrdata_$bit]
  new_cell AO21x1_ASAP7_75t_R eco1_hrdata_mux_$bit [list A1 $index3 A2 $released_value B $copy_value Y $value]
  move_pin $buffer A $value
}

# Refuse decode: the released loads of ahb_haddr[5] take it gated
set address5 [port_logic_net {ahb_haddr[5]}]
set released_loads {}
foreach iterm [$address5 getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $eco1_new [$iterm getInst]] < 0} {
    lappend released_loads $iterm
  }
}
if {[llength $released_loads] == 0} {
  error "eco1: ahb_haddr\[5\] has no released load"
}
set unavailable [new_net eco1_net_core_unavailable]
new_cell INVx1_ASAP7_75t_R eco1_unavailable_inv [list A [pin_net [find_inst $eco1(unavailable_flop)] QN] Y $unavailable]
set other [new_net eco1_net_address_other]
new_cell OR4x1_ASAP7_75t_R eco1_address_or [list A [port_logic_net {ahb_haddr[4]}] B [port_logic_net {ahb_haddr[3]}] \
  C [port_logic_net {ahb_haddr[2]}] D $unavailable Y $other]
set gated [new_net eco1_net_address5_range]
new_cell AND2x2_ASAP7_75t_R eco1_address5_and [list A $address5 B $other Y $gated]
foreach iterm $released_loads {
  move_pin [$iterm getInst] [[$iterm getMTerm] getName] $gated
}
puts "eco1: $listed_cells listed cells, [expr {[llength $eco1_new] - $listed_cells}] made here,\
  [llength $released_loads] released loads of ahb_haddr\[5\] gated"

# First places: each new cell at the mean of the placed cells that it meets,
# repeated so that cells among new ones follow them
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc place_at {inst point} {
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set placed [dict create]
set anchored [dict create]
foreach inst $eco1_new {
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern template offset} $eco1(anchors) {
    if {[regexp $pattern $name -> bit]} {
      if {$bit eq ""} {
        set bit 0
      }
      set other [find_named [format $template [expr {$bit + $offset}]]]
      place_at $inst [cell_centre $other]
      dict set placed [$inst getName] 1
      dict set anchored [$inst getName] 1
    }
  }
}
puts "eco1: [dict size $anchored] new registers placed first beside their released counterparts"
for {set round 0} {$round < 4} {incr round} {
  foreach inst $eco1_new {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" && ![string match eco1_* [$net getName]]} {
        continue
      }
      # Far-reaching nets, such as the test ports', say nothing about a place.
      if {[llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $released [$peer getName]] || [dict exists $placed [$peer getName]]} {
          lassign [cell_centre $peer] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $eco1_new {
  if {![dict exists $placed [$inst getName]]} {
    error "eco1: no place found for [$inst getName]"
  }
}

# Clocks
# New registers take the depth of the released registers beside them:
# - a register of a port clock shares the clock pin net of its sibling;
# - registers behind a released gate hang on a new buffer beside that gate's
#   leaf buffers, on the net that feeds them, with the leaf buffers' master;
#   the nearest released register behind the gate names the net;
# - the new gate takes the clock pin net of its sibling gate, and its registers
#   hang on new buffers as deep as the sibling's and with their masters.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco1: net [$net getName] has no driver"
}

proc centre_of {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [cell_centre $inst] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}


proc sibling_of {register} {
  foreach {name other} $::eco1(clock_siblings) {
    if {$name eq $register} {
      return $other
    }
  }
  error "eco1: no sibling given for $register"
}

set clock_groups [dict create]
foreach entry $eco_clocks {
  lassign $entry register kind source
  dict lappend clock_groups [list $kind $source] [find_named $register]
}
set clock_buffers 0
dict for {key registers} $clock_groups {
  lassign $key kind source
  switch $kind {
    port {
      foreach inst $registers {
        set net [pin_net [find_named [sibling_of [string map {\\ {}} [$inst getName]]]] CLK]
        [$inst findITerm CLK] connect $net
        touch $net
      }
    }
    gate {
      # The released register behind this gate nearest the new ones
      lassign [centre_of $registers] cx cy
      set gate [find_named $source]
      set best ""
      set best_distance 0
      foreach inst [$block getInsts] {
        if {![dict exists $released [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
          continue
        }
        set prefix [regsub {\[\d+\].*$} [string map {\\ {}} [[lindex $registers 0] getName]] {}]
        if {![string match "$prefix\\\[*" [string map {\\ {}} [$inst getName]]]} {
          continue
        }
        lassign [cell_centre $inst] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "eco1: no released register behind $source"
      }
      set leaf [driver_of [pin_net $best CLK]]
      set trunk [pin_net $leaf A]
      if {[driver_of $trunk] eq $gate} {
        error "eco1: the leaf buffer [$leaf getName] hangs on $source itself"
      }
      set tag [regsub -all {[^A-Za-z0-9]+} $source _]
      set out [new_net eco1_clk_$tag]
      $out setSigType CLOCK
      set buffer [new_cell [[$leaf getMaster] getName] eco1_clkbuf_$tag [list A $trunk Y $out]]
      incr clock_buffers
      foreach inst $registers {
        [$inst findITerm CLK] connect $out
      }
      place_at $buffer [centre_of $registers]
      puts "eco1: [llength $registers] registers behind $source on [$buffer getName] ([[$leaf getMaster] getName]),\
        beside [$leaf getName] on [$trunk getName]"
    }
    new {
      # The new gate: its clock pin beside its sibling's, and two buffers below it
      set gate ""
      foreach cell $eco1_new {
        set gclk [$cell findITerm GCLK]
        if {$gclk ne "NULL" && [$gclk getNet] eq [dict get $net_of $source]} {
          set gate $cell
        }
      }
      if {$gate eq ""} {
        error "eco1: no new gate drives $source"
      }
      set sibling [find_named [sibling_of [string map {\\ {}} [$gate getName]]]]
      set clock_net [pin_net $sibling CLK]
      [$gate findITerm CLK] connect $clock_net
      touch $clock_net
      set trunk_buffer ""
      foreach iterm [[pin_net $sibling GCLK] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set trunk_buffer [$iterm getInst]
        }
      }
      if {$trunk_buffer eq ""} {
        error "eco1: no buffer below [$sibling getName]"
      }
      # The sibling's registers hang on its trunk buffer, or on leaf buffers below it
      set leaf_buffer ""
      foreach iterm [[pin_net $trunk_buffer Y] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set leaf_buffer [$iterm getInst]
        }
      }
      set gclk_net [dict get $net_of $source]
      $gclk_net setSigType CLOCK
      set tag [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
      set out [new_net eco1_clk_${tag}_0]
      $out setSigType CLOCK
      set b0 [new_cell [[$trunk_buffer getMaster] getName] eco1_clkbuf_${tag}_0 [list A $gclk_net Y $out]]
      set buffers [list $b0]
      incr clock_buffers
      if {$leaf_buffer ne ""} {
        set mid $out
        set out [new_net eco1_clk_${tag}_1]
        $out setSigType CLOCK
        set b1 [new_cell [[$leaf_buffer getMaster] getName] eco1_clkbuf_${tag}_1 [list A $mid Y $out]]
        lappend buffers $b1
        incr clock_buffers
      }
      foreach inst $registers {
        [$inst findITerm CLK] connect $out
      }
      # The gate sits beside its sibling on the same leaf net, its first buffer
      # beside it and the last at the middle of its registers, so that their
      # clock comes as late as the sibling's registers' does.
      place_at $gate [cell_centre $sibling]
      place_at $b0 [cell_centre $sibling]
      place_at [lindex $buffers end] [centre_of $registers]
      set masters {}
      foreach buffer $buffers {
        lappend masters [[$buffer getMaster] getName]
      }
      puts "eco1: [llength $registers] registers behind [$gate getName] on [llength $buffers] buffers ([join $masters {, }]),\
        as below [$sibling getName]; gate clocked from [$clock_net getName]"
    }
  }
}
puts "eco1: $clock_buffers clock buffers added"

# Scan: each new flop goes into the chain of its clock, ahead of the nearest
# flop of that chain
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
set chain_flops [dict create clk_core {} clk_fabric {}]
foreach chain $chains {
  set clock [lindex $chain 0 4]
  foreach name [lindex $chain 1] {
    set other [$block findInst $name]
    if {$other eq "NULL"} {
      error "eco1: chain flop $name is not in the database"
    }
    dict lappend chain_flops $clock [concat [list $other] [cell_centre $other]]
  }
}
proc clock_of_flop {inst} {
  # the domain of a new flop, from its register's name
  if {[string match u_cdc.snap_copy* [$inst getName]] || [string match u_ahb_regs.* [$inst getName]]} {
    return clk_fabric
  }
  return clk_core
}
set inserted [dict create]
foreach flop $new_flops {
  set clock [clock_of_flop $flop]
  lassign [cell_centre $flop] fx fy
  set best ""
  set best_distance 0
  foreach entry [dict get $chain_flops $clock] {
    lassign $entry other x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set si_net [pin_net $best SI]
  move_pin $best SI [pin_net $flop QN]
  [$flop findITerm SI] connect $si_net
  touch $si_net
  [$flop findITerm SE] connect [pin_net $best SE]
  touch [pin_net $best SE]
  dict lappend inserted [$best getName] [$flop getName]
}
set handle [open $layout_dir/scan_chains.txt w]
puts $handle "# chain scan_in scan_out clock length, then the flops from scan_in to scan_out"
puts $handle "# written by flow/eco1.tcl: the released chains with the new flops inserted"
set longest 0
foreach chain $chains {
  set flops {}
  foreach name [lindex $chain 1] {
    if {[dict exists $inserted $name]} {
      lappend flops {*}[dict get $inserted $name]
    }
    lappend flops $name
  }
  set header [lreplace [lindex $chain 0] 5 5 [llength $flops]]
  puts $handle [join $header " "]
  foreach name $flops {
    puts $handle "  $name"
  }
  set longest [expr {max($longest, [llength $flops])}]
}
close $handle
puts "eco1: [llength $new_flops] scan flops stitched into [dict size $inserted] places of [llength $chains] chains, longest chain $longest flops"
if {$longest > $scan(max_length)} {
  error "eco1: a chain of $longest flops is over $scan(max_length)"
}

# Legalization of the new cells alone
proc legalize_new_cells {} {
  global block released eco1
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $eco1(max_displacement)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && ![string match FILLER_* $name]} {
      lassign [dict get $released $name] master location
      if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
        puts "eco1: released cell $name was $master at $location, now [[$inst getMaster] getName] at [$inst getLocation]"
        incr moved
      }
    }
  }
  if {$moved > 0} {
    error "eco1: $moved released cells moved or changed master"
  }
}
legalize_new_cells

# Setup of the new logic on placement estimates
# The copied logic keeps synthesis's sizes, and the 32-bit count's carry chain
# then missed setup by 110 ps once routed (-0.4 ps after the released repair,
# which may not size flops). It is sized and buffered here, ahead
# of routing, with every released cell and net dont_touch, so that only new
# cells change; the released flow's repair on extracted wires follows.
set held_nets {}
foreach net [$block getNets] {
  if {![string match eco1_* [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
# The new scan flops may be sized here (the stages after leave every flop alone).
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells SDF*]
set_wire_rc -clock -layer $cts(wire_layer)
set_wire_rc -signal -layers $cts(signal_layers)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing eco1_placed
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $eco1(setup_margin)
set_dont_use $dont_use_cells
# The repair may also take out buffers that the copied logic held, so the new
# cells are listed again from the database.
set eco1_new {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
    lappend eco1_new $inst
  }
}
# The repair moved a few released cells by a site to make room (two in a
# trial); they go back, and legalization moves the new cells instead.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && ![string match FILLER_* $name]} {
    lassign [dict get $released $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
    if {$location ne [$inst getLocation]} {
      $inst setLocation {*}$location
      $inst setOrient $orient
      incr restored
    }
  }
}
puts "eco1: $restored released cells given back their place or master after the setup repair"
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
legalize_new_cells
estimate_parasitics -placement
report_stage_timing eco1_repaired
puts "eco1: setup repair of the new logic added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Wires of changed nets are taken out and routed again
foreach inst $eco1_new {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      touch [$iterm getNet]
    }
  }
}
foreach name [dict keys $touched] {
  # by name, since repair may have taken out a net that the ECO had touched
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  dict set touched $name $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [llength $eco1_new] cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
filler_placement $route(fill_cells)
global_connect
check_placement
set_thread_count $route(threads)
detailed_route -output_drc $report_dir/eco1_drc.rpt -verbose 1
puts "eco1 detailed route: [drc_count $report_dir/eco1_drc.rpt] violations"

global_connect
check_supplies
write_stage 5_route
set handle [open $layout_dir/eco1_nets.txt w]
puts $handle "# Nets whose pins the ECO changed, written by flow/eco1.tcl"
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle

# Timing on extracted wires, with the reference registers picked again
extract_wires 5_route
pick_port_references 5_route $layout_dir/5_route.spef [dict values $timing_corners] 5_route
use_port_references 5_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_extracted $layout_dir/5_route.spef
report_port_references eco1
report_stage_timing eco1_route
puts "eco1 stage: [expr {[clock seconds] - $start}] s"
