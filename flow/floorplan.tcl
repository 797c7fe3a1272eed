# Floorplan: outline, rows, tracks, macro columns and pins
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_physical_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $design_top
read_sdc $sdc_file
set_parasitics

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Macros by bank and half
set macro_of [dict create]
foreach inst [macro_instances] {
  set name [$inst getName]
  if {![regexp $floorplan(bank_regexp) $name -> bank] || ![regexp $floorplan(half_regexp) $name -> half]} {
    error "macro $name: no bank or half in its name"
  }
  if {[dict exists $macro_of $bank,$half]} {
    error "macro $name: bank $bank half $half already taken by [[dict get $macro_of $bank,$half] getName]"
  }
  dict set macro_of $bank,$half $inst
}
if {[dict size $macro_of] != 2 * $floorplan(banks)} {
  error "found [dict size $macro_of] macros of $macro_master, expected [expr {2 * $floorplan(banks)}]"
}
set macro_lib [$db findMaster $macro_master]
set macro_w [expr {[$macro_lib getWidth] / $dbu}]
set macro_h [expr {[$macro_lib getHeight] / $dbu}]
set halo $floorplan(halo)

# Cell area after scan insertion
# Every flop that scan_swap.tcl will replace is counted at its scan twin's size.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp $scan(flop_regexp) [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# Die size
# Outer columns sit on the core edge, so their outer halo lies outside the core.
set column_h [expr {$floorplan(half_pitch) + $macro_h + 2 * $halo}]
set column_w [expr {$macro_w + 2 * $halo}]
set blocked [expr {$floorplan(banks) * $column_h * $column_w - 2 * $column_h * $halo}]
set outline_file [file join [file dirname $layout_dir] .. $floorplan(outline_rev) layout outline.tcl]
if {[info exists ::env(LAYOUT_OUTLINE)]} {
  set outline_file $::env(LAYOUT_OUTLINE)
}
set margin $floorplan(core_margin)
set aspect $floorplan(aspect)
if {[info exists floorplan(die)]} {
  lassign $floorplan(die) die_w die_h
  set stream [open $outline_file w]
  puts $stream [format "set die_w %.3f" $die_w]
  puts $stream [format "set die_h %.3f" $die_h]
  close $stream
} elseif {$rev eq $floorplan(outline_rev)} {
  set needed [expr {$cell_area / $floorplan(target_util) + $blocked}]
  set linear [expr {2.0 * $margin * ($aspect - 1.0)}]
  set core_h [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $needed)) / (2.0 * $aspect)}]
  set die_h [expr {round(($core_h + 2 * $margin) / $floorplan(die_snap_y)) * $floorplan(die_snap_y)}]
  set die_w [expr {round($aspect * $die_h / $floorplan(die_snap_x)) * $floorplan(die_snap_x)}]
  set stream [open $outline_file w]
  puts $stream [format "set die_w %.3f" $die_w]
  puts $stream [format "set die_h %.3f" $die_h]
  close $stream
}
source $outline_file
puts [format "die %.3f x %.3f um, aspect %.4f, cell area after scan %.1f um2" $die_w $die_h \
        [expr {$die_w / $die_h}] $cell_area]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [core_box] cx0 cy0 cx1 cy1

# Macro columns
# West banks face their pins east (MY) and east banks face them west (R0). Each
# column stacks its bank's half 0 above half 1, with a channel on the pin side.
# The channels take the width left over beyond the middle region, within their limits.
set columns_w [expr {$floorplan(banks) * ($macro_w + 2 * $halo) - 2 * $halo}]
set channel [expr {($cx1 - $cx0 - $columns_w - $floorplan(middle)) / $floorplan(banks)}]
set channel [expr {min($floorplan(channel_max), max($floorplan(channel_min), $channel))}]
set snap_x $floorplan(snap_x)
set snap_y $floorplan(snap_y)
set column_pitch [expr {ceil(($macro_w + 2 * $halo + $channel) / $snap_x - 1e-6) * $snap_x}]
set west_banks [lsort -integer $floorplan(west_banks)]
set east_banks {}
for {set bank 0} {$bank < $floorplan(banks)} {incr bank} {
  if {$bank ni $west_banks} {
    lappend east_banks $bank
  }
}
set column_x [dict create]
set west_x [expr {ceil($cx0 / $snap_x - 1e-6) * $snap_x}]
set index 0
foreach bank $west_banks {
  dict set column_x $bank [expr {$west_x + $index * $column_pitch}]
  incr index
}
set east_x [expr {floor(($cx1 - $macro_w) / $snap_x + 1e-6) * $snap_x}]
set index [llength $east_banks]
foreach bank $east_banks {
  incr index -1
  dict set column_x $bank [expr {$east_x - $index * $column_pitch}]
}
set channel [expr {$column_pitch - $macro_w - 2 * $halo}]
set stack_h [expr {$floorplan(half_pitch) + $macro_h}]
set half1_y [expr {round(($cy0 + ($cy1 - $cy0 - $stack_h) / 2.0) / $snap_y) * $snap_y}]
set half0_y [expr {$half1_y + $floorplan(half_pitch)}]

foreach bank [concat $west_banks $east_banks] {
  if {$bank in $west_banks} {
    set orient(0) MY
    set orient(1) [expr {$floorplan(half1_flip) ? "R180" : "MY"}]
  } else {
    set orient(0) R0
    set orient(1) [expr {$floorplan(half1_flip) ? "MX" : "R0"}]
  }
  foreach half {0 1} y [list $half0_y $half1_y] {
    set inst [dict get $macro_of $bank,$half]
    place_macro -macro_name [$inst getName] -location [list [dict get $column_x $bank] $y] \
      -orientation $orient($half)
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "macro bank %d half %d %-40s at (%.3f, %.3f) %s" $bank $half [$inst getName] \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getOrient]]
  }
}

set west_edge [expr {[dict get $column_x [lindex $west_banks end]] + $macro_w + $halo + $channel}]
set east_edge [expr {[dict get $column_x [lindex $east_banks 0]] - $halo - $channel}]
set middle_w [expr {$east_edge - $west_edge}]
puts [format "channels %.2f um beside each column (plus %.1f um halo), middle region %.2f um (x %.2f to %.2f)" \
        $channel $halo $middle_w $west_edge $east_edge]
if {$middle_w < $floorplan(middle_min)} {
  error "middle region $middle_w um is narrower than $floorplan(middle_min) um"
}
set stream [open $layout_dir/regions.tcl w]
puts $stream "set region(middle) {$west_edge $cy0 $east_edge $cy1}"
foreach bank [concat $west_banks $east_banks] {
  set x [dict get $column_x $bank]
  if {$bank in $west_banks} {
    set x0 [expr {$x + $macro_w + $halo}]
  } else {
    set x0 [expr {$x - $halo - $channel}]
  }
  puts $stream "set region(channel$bank) {$x0 [expr {$half1_y - $halo}] [expr {$x0 + $channel}] [expr {$half0_y + $macro_h + $halo}]}"
}
close $stream

cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# Every pin is placed by position in a fixed order, so that both revisions get
# the same pins. Word buses stand in word order with control pins between
# words 3 and 4; scan ports are spread along the east edge in pairs.
proc track_grid {layer_name horizontal} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coords [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  return [list [expr {[lindex $coords 0] / $dbu}] [expr {([lindex $coords 1] - [lindex $coords 0]) / $dbu}]]
}

proc port_base {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

proc port_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

set ports_of [dict create]
set bus_width [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict incr bus_width [port_base $name]
  set side ""
  foreach edge {north south west east} {
    foreach prefix $pins($edge) {
      if {[string first $prefix $name] == 0} {
        set side $edge
        break
      }
    }
    if {$side ne ""} {
      break
    }
  }
  if {$side eq ""} {
    error "port $name matches no edge"
  }
  dict lappend ports_of $side $name
}

set word_count $pins(word_count)
set word_bits [dict get $bus_width fill_data]
set die_mid_x [expr {$die_w / 2.0}]
set die_mid_y [expr {$die_h / 2.0}]
foreach edge {north south} y [list $die_h 0] {
  set keyed {}
  foreach name [dict get $ports_of $edge] {
    set width [dict get $bus_width [port_base $name]]
    set index [port_index $name]
    if {$width >= $word_count * 8 && $width % $word_count == 0} {
      set per_word [expr {$width / $word_count}]
      set word [expr {$index / $per_word}]
      set fraction [expr {double($index % $per_word + 1) / $per_word}]
      lappend keyed [list $word $fraction [expr {-$width}] $name]
    } else {
      lappend keyed [list [expr {$word_count / 2 - 0.5}] 0 0 [port_base $name]-$name]
    }
  }
  set ordered [lsort -real -index 0 [lsort -real -index 1 [lsort -integer -index 2 [lsort -dictionary -index 3 $keyed]]]]
  lassign [track_grid $pins($edge,layer) 0] origin pitch
  set step [expr {$pins($edge,step) * $pitch}]
  set count [llength $ordered]
  set first [expr {$origin + round(($die_mid_x - ($count - 1) * $step / 2.0 - $origin) / $pitch) * $pitch}]
  set position 0
  foreach entry $ordered {
    set name [lindex $entry 3]
    regsub {^[^-]*-} $name {} name
    place_pin -pin_name $name -layer $pins($edge,layer) -location [list [expr {$first + $position * $step}] $y] \
      -force_to_die_boundary
    incr position
  }
  puts [format "%s edge: %d pins from x %.3f to %.3f on %s" $edge $count $first \
          [expr {$first + ($count - 1) * $step}] $pins($edge,layer)]
}

# West edge: AHB, the fabric clock and reset, then tokens, from the south up
set ordered [lsort -dictionary [dict get $ports_of west]]
lassign [track_grid $pins(west,layer) 1] origin pitch
set step [expr {$pins(west,step) * $pitch}]
set count [llength $ordered]
set first [expr {$origin + round(($die_mid_y - ($count - 1) * $step / 2.0 - $origin) / $pitch) * $pitch}]
set position 0
foreach name $ordered {
  place_pin -pin_name $name -layer $pins(west,layer) -location [list 0 [expr {$first + $position * $step}]] \
    -force_to_die_boundary
  incr position
}
puts [format "west edge: %d pins from y %.3f to %.3f on %s" $count $first [expr {$first + ($count - 1) * $step}] \
        $pins(west,layer)]

# East edge: clock in the middle, scan pairs spread over the core height
lassign [track_grid $pins(east,layer) 1] origin pitch
set step [expr {$pins(east,step) * $pitch}]
set chains [dict get $bus_width $scan(in_port)]
set slot [expr {($cy1 - $cy0) / $chains}]
set taken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {$cy0 + ($chain + 0.5) * $slot}]
  set y_in [expr {$origin + round(($centre - $step / 2.0 - $origin) / $pitch) * $pitch}]
  place_pin -pin_name $scan(in_port)\[$chain\] -layer $pins(east,layer) -location [list $die_w $y_in] \
    -force_to_die_boundary
  place_pin -pin_name $scan(out_port)\[$chain\] -layer $pins(east,layer) \
    -location [list $die_w [expr {$y_in + $step}]] -force_to_die_boundary
  lappend taken $y_in [expr {$y_in + $step}]
}
set centre_pins {}
foreach name [lsort -dictionary [dict get $ports_of east]] {
  set base [port_base $name]
  if {$base ne $scan(in_port) && $base ne $scan(out_port) && $name ne "clk_core"} {
    lappend centre_pins $name
  }
}
set y_mid [expr {$origin + round(($die_mid_y - $origin) / $pitch) * $pitch}]
set offsets {0}
for {set k 1} {$k <= [llength $centre_pins]} {incr k} {
  lappend offsets [expr {($k % 2 ? 1 : -1) * (($k + 1) / 2)}]
}
foreach name [concat clk_core $centre_pins] offset $offsets {
  set y [expr {$y_mid + $offset * $step}]
  foreach other $taken {
    if {abs($other - $y) < $step - 1e-6} {
      error "east pin $name at $y collides with a scan pin at $other"
    }
  }
  place_pin -pin_name $name -layer $pins(east,layer) -location [list $die_w $y] -force_to_die_boundary
}
puts [format "east edge: clk_core at y %.3f, %d scan pairs every %.2f um" $y_mid $chains $slot]

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

set util [report_utilization "floorplan"]
write_stage 1_floorplan
