# Spare cells in the final's routed database, after the routed repair
#
# Clusters of spare gates, one scan flop and a tie cell go onto a grid over
# every standard-cell region, twice as dense where the fabric-side control,
# the AHB slave, the crossings and their copy words were placed, so that a
# later change can be made in metal alone. Released cells stay locked and keep
# their masters; fillers give way and are put back. Each cluster's data inputs
# hang on its own tie cell, and each spare flop's clock on the nearest gated
# leaf net of the clock that owns its place, since a tied clock would leave an
# unclocked register. Only the tie nets and the leaf nets that gain a pin are
# routed again.
source [file join [file dirname [info script]] backend.tcl]
read_routed_stage 6_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $layout_dir/reports
file mkdir $report_dir
set start [clock seconds]

# Cluster contents, by name and master
set spare(cells) {
  inv2_0 INVx2 inv2_1 INVx2 buf2_0 BUFx2 buf2_1 BUFx2 nand2_0 NAND2xp5 nand2_1 NAND2xp5
  nor2_0 NOR2xp33 nor2_1 NOR2xp33 aoi22 AOI22xp5 oai22 OAI22xp5 xor2 XOR2xp5 sdfh SDFHx1 tielo TIELOx1
}
set spare(suffix) _ASAP7_75t_R

# Grid
# A cluster serves the sites within its reach; the slots of a region are sized
# so that every site of the region lies within it, with 1 um kept for the
# legalizer's moves. Every slot takes one cluster, and the grid a fixed number
# of clusters in all, so the spare count does not depend on where placement
# put the fabric-side cells: the slots level with the west pins take a second
# cluster first, then those holding the most fabric-side cells, earlier
# regions first at equal counts. A slot with no fabric-side cell never takes a
# second one.
set spare(reach) 25.0
set spare(legalizer_allowance) 1.0
set spare(clusters) 53
set spare(double_patterns) {
  u_ahb_regs.* u_cdc.* u_token.* u_fill_ctrl.* u_read_ctrl.* u_scoreboard.* u_fabric_reset_sync.* u_core_reset_sync.*
}
set spare(max_displacement) {20 10}
set spare(fabric_reach) 10.0

# Regions
source $layout_dir/regions.tcl
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign $region(middle) middle_x0 - middle_x1 -
lassign $region(channel0) - channel_y0 - channel_y1
set regions [list middle $region(middle)]
for {set bank 0} {$bank < $floorplan(banks)} {incr bank} {
  lappend regions channel$bank $region(channel$bank)
}
lappend regions \
  south_west [list $core_x0 $core_y0 $middle_x0 $channel_y0] \
  south_east [list $middle_x1 $core_y0 $core_x1 $channel_y0] \
  north_west [list $core_x0 $channel_y1 $middle_x0 $core_y1] \
  north_east [list $middle_x1 $channel_y1 $core_x1 $core_y1]

# West pins, whose port buffers sit in the channel beside bank 0
set west_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] == 0} {
      lappend west_pins [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
}
if {[llength $west_pins] == 0} {
  error "spares: no pin on the west edge"
}
set west_pins_y0 [tcl::mathfunc::min {*}$west_pins]
set west_pins_y1 [tcl::mathfunc::max {*}$west_pins]
puts [format "spares: %d west pins from y %.1f to %.1f um" [llength $west_pins] $west_pins_y0 $west_pins_y1]

# Places of the fabric-side cells
proc cell_point {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set fabric_points {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $spare(double_patterns) {
    if {[string match $pattern $name]} {
      lappend fabric_points [cell_point $inst]
      break
    }
  }
}
puts "spares: [llength $fabric_points] fabric-side cells found by name"

proc points_in {points x0 y0 x1 y1} {
  set count 0
  foreach point $points {
    lassign $point x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr count
    }
  }
  return $count
}

# Slots
set slots_found {}
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set vertical [expr {$y1 - $y0 > $x1 - $x0}]
  set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
  set width [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
  set reach [expr {$spare(reach) - $spare(legalizer_allowance)}]
  set pitch [expr {2.0 * sqrt($reach * $reach - $width * $width / 4.0)}]
  set slots [expr {int(ceil($length / $pitch))}]
  set step [expr {$length / $slots}]
  for {set slot 0} {$slot < $slots} {incr slot} {
    if {$vertical} {
      set slot_box [list $x0 [expr {$y0 + $slot * $step}] $x1 [expr {$y0 + ($slot + 1) * $step}]]
    } else {
      set slot_box [list [expr {$x0 + $slot * $step}] $y0 [expr {$x0 + ($slot + 1) * $step}] $y1]
    }
    set fabric [points_in $fabric_points {*}$slot_box]
    set at_pins [expr {$name eq "channel0" && [lindex $slot_box 1] < $west_pins_y1 && [lindex $slot_box 3] > $west_pins_y0}]
    lappend slots_found [list $name $slot $box $vertical $step $fabric $at_pins]
  }
  puts [format "spares: %s %.1f x %.1f um, %d slots of %.1f um" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
          $slots $step]
}

# Second clusters: west-pin slots first, then by fabric-side cells
set extra [expr {$spare(clusters) - [llength $slots_found]}]
set ranked {}
for {set k 0} {$k < [llength $slots_found]} {incr k} {
  lassign [lindex $slots_found $k] - - - - - fabric at_pins
  if {$at_pins || $fabric > 0} {
    lappend ranked [list $k [expr {$at_pins ? 1 : 0}] $fabric]
  }
}
set ranked [lsort -integer -decreasing -index 2 [lsort -integer -increasing -index 0 $ranked]]
set ranked [lsort -integer -decreasing -index 1 $ranked]
if {$extra < 0 || [llength $ranked] < $extra} {
  error "spares: [llength $slots_found] slots and [llength $ranked] candidates for a second cluster\
    cannot make $spare(clusters) clusters"
}
set doubled [lmap entry [lrange $ranked 0 [expr {$extra - 1}]] {lindex $entry 0}]

# Cluster centres, region by region
set clusters {}
for {set k 0} {$k < [llength $slots_found]} {incr k} {
  lassign [lindex $slots_found $k] name slot box vertical step fabric at_pins
  lassign $box x0 y0 x1 y1
  set count [expr {$k in $doubled ? 2 : 1}]
  puts [format "spares: %s slot %d, %d fabric-side cells%s, %d clusters" $name $slot $fabric \
          [expr {$at_pins ? ", level with the west pins" : ""}] $count]
  set label $name
  if {$at_pins} {
    set label west_pins
  } elseif {$count == 2} {
    set label ${name}_fabric
  }
  for {set c 0} {$c < $count} {incr c} {
    set along [expr {$slot * $step + ($c + 0.5) * $step / $count}]
    if {$vertical} {
      lappend clusters [list $label [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $along}]]
    } else {
      lappend clusters [list $label [expr {$x0 + $along}] [expr {($y0 + $y1) / 2.0}]]
    }
  }
}
puts "spares: [llength $clusters] clusters"

# Clocks
# Every flop's leaf net, traced up through buffers and clock gates to its port
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trace_clock {net} {
  set gated 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $gated]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      error "spares: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        error "spares: clock net [$net getName] is driven by [$inst getName], which is no buffer"
      }
      set net [$input getNet]
    }
  }
  error "spares: clock net [$net getName] is over 40 cells deep"
}

set leaf_clock [dict create]
set flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {![dict exists $leaf_clock [$net getName]]} {
    dict set leaf_clock [$net getName] [trace_clock $net]
  }
  lappend flops [concat [list $inst [$net getName]] [cell_point $inst]]
}
set gated_leaves [dict create clk_core {} clk_fabric {}]
dict for {name trace} $leaf_clock {
  lassign $trace clock gated
  if {$gated} {
    dict lappend gated_leaves $clock $name
  }
}
dict for {clock names} $gated_leaves {
  puts "spares: $clock has [llength $names] gated leaf nets"
  if {[llength $names] == 0} {
    error "spares: $clock has no gated leaf net"
  }
}

# The clock that owns a place
# The fabric side is a small group of flops among the fill queue's, so a
# place within fabric_reach of a clk_fabric flop belongs to clk_fabric.
proc owning_clock {x y} {
  global flops leaf_clock spare
  foreach entry $flops {
    lassign $entry inst net fx fy
    if {[lindex [dict get $leaf_clock $net] 0] eq "clk_fabric" && hypot($fx - $x, $fy - $y) <= $spare(fabric_reach)} {
      return clk_fabric
    }
  }
  return clk_core
}

# The gated leaf net of a clock whose nearest sink is nearest a place
proc nearest_leaf {clock x y} {
  global flops gated_leaves
  set leaves [dict get $gated_leaves $clock]
  set best ""
  set best_distance 0
  foreach entry $flops {
    lassign $entry inst net fx fy
    if {[lsearch -exact -sorted $leaves $net] < 0} {
      continue
    }
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
dict for {clock names} $gated_leaves {
  dict set gated_leaves $clock [lsort $names]
}

set cluster_leaf {}
foreach cluster $clusters {
  lassign $cluster label x y
  set clock [owning_clock $x $y]
  lappend cluster_leaf [concat [list $clock] [nearest_leaf $clock $x $y]]
}

# Released paths on the leaf nets that gain a spare flop, before
# The worst setup and hold slack through any flop on the net, on the routed
# repair's extracted wires and reference registers.
use_port_references 5_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_extracted $layout_dir/6_eco.spef
set spare_leaves [lsort -unique [lmap entry $cluster_leaf {lindex $entry 1}]]

proc leaf_net_slacks {names} {
  set result [dict create]
  foreach name $names {
    set setup ""
    set hold ""
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match spare_* [get_full_name $cell]]} {
        continue
      }
      foreach data [get_pins -of_objects $cell -filter "name == D || name == QN"] {
        foreach {delay var} {max setup min hold} {
          set slack [get_property $data slack_$delay]
          if {$slack ne "" && $slack < 1e20 && ([set $var] eq "" || $slack < [set $var])} {
            set $var $slack
          }
        }
      }
    }
    dict set result $name [list $setup $hold]
  }
  return $result
}
set slacks_before [leaf_net_slacks $spare_leaves]

# Released cells, with their masters and places
set released [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Clusters
set touched [dict create]
remove_fillers
global_route -start_incremental
set spare_insts {}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
foreach cluster $clusters leaf $cluster_leaf {
  set index [format %02d [expr {[llength $spare_insts] / ([llength $spare(cells)] / 2)}]]
  lassign $cluster label cx cy
  set x [expr {int(($cx - 2.3) * $dbu)}]
  set y [expr {int($cy * $dbu)}]
  set tie_net [odb::dbNet_create $block spare_${index}_tie]
  set members {}
  foreach {name master_name} $spare(cells) {
    set master [[ord::get_db] findMaster $master_name$spare(suffix)]
    if {$master eq "NULL"} {
      error "spares: no master $master_name$spare(suffix)"
    }
    set inst [odb::dbInst_create $block $master spare_${index}_$name]
    $inst setLocation [expr {$x - $x % $site_width}] $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    lappend members $inst
    lappend spare_insts $inst
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$pin eq "CLK"} {
        set clock_net [$block findNet [lindex $leaf 1]]
        $iterm connect $clock_net
        dict set touched [$clock_net getName] $clock_net
      } elseif {[$iterm isOutputSignal] && [string match TIELO* [[$inst getMaster] getName]]} {
        $iterm connect $tie_net
      } elseif {[$iterm isInputSignal] && $type eq "SIGNAL"} {
        $iterm connect $tie_net
      }
    }
  }
  dict set touched [$tie_net getName] $tie_net
}

# Legalization of the spare cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $spare(max_displacement)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed 0
dict for {name entry} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $entry} {
    puts "spares: released cell $name moved, changed or went"
    incr changed
  }
}
if {$changed > 0} {
  error "spares: $changed released cells moved, changed master or went"
}

# Routing of the changed nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spares: [llength $spare_insts] cells in [llength $clusters] clusters, [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $report_dir/spares_congestion.rpt
filler_placement $route(fill_cells)
global_connect
check_placement
set_thread_count $route(threads)
detailed_route -output_drc $report_dir/spares_drc.rpt -verbose 1
puts "spares detailed route: [drc_count $report_dir/spares_drc.rpt] violations"
global_connect
check_supplies
write_stage 6_spares
set handle [open $layout_dir/spares_nets.txt w]
puts $handle "# Nets that the spare stage routed again, written by flow/spares.tcl"
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle

# Report: clusters by region, the reach of the grid and the spare flops' clocks
set centres {}
set handle [open $report_dir/spares.rpt w]
puts $handle "# Spare cells of the final, written by flow/spares.tcl"
puts $handle "# cluster region x_um y_um clock leaf_net leaf_distance_um"
set by_region [dict create]
set index 0
foreach cluster $clusters leaf $cluster_leaf {
  set name [format %02d $index]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match spare_${name}_* [$inst getName]]} {
      lassign [cell_point $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend centres [list $x $y]
  dict incr by_region [lindex $cluster 0]
  puts $handle [format "%s %s %.2f %.2f %s %s %.2f" $name [lindex $cluster 0] $x $y {*}$leaf]
  incr index
}
foreach label [lsort [dict keys $by_region]] {
  puts $handle "region $label [dict get $by_region $label] clusters"
  puts "spares: region $label, [dict get $by_region $label] clusters"
}

# Largest distance from a site to the nearest cluster, every row sampled at 1 um
set farthest 0.0
set farthest_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set near {}
  foreach centre $centres {
    if {abs([lindex $centre 1] - $y) < 2 * $spare(reach)} {
      lappend near $centre
    }
  }
  for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 1.0}]} {
    set nearest 1e9
    foreach centre $near {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [list $x $y]
    }
  }
}
set line [format "largest distance from a site to a cluster: %.2f um, at (%.1f, %.1f)" $farthest {*}$farthest_at]
puts $handle $line
puts "spares: $line"

# Released paths on the spare flops' leaf nets, after
extract_wires 6_spares
read_extracted $layout_dir/6_spares.spef
set slacks_after [leaf_net_slacks $spare_leaves]
puts $handle "# leaf_net setup_before_ps setup_after_ps hold_before_ps hold_after_ps"
foreach name $spare_leaves {
  lassign [dict get $slacks_before $name] setup_before hold_before
  lassign [dict get $slacks_after $name] setup_after hold_after
  puts $handle [format "leaf %s %.2f %.2f %.2f %.2f" $name $setup_before $setup_after $hold_before $hold_after]
}
close $handle
report_stage_timing spares
if {$farthest > $spare(reach) + $spare(legalizer_allowance)} {
  error "spares: a site lies [format %.1f $farthest] um from the nearest cluster"
}
puts "spares stage: [expr {[clock seconds] - $start}] s"
