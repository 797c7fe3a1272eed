# Set-up common to the layout stages
source [file join [file dirname [info script]] config.tcl]

set rev $::env(REV)
set layout_dir $::env(LAYOUT_DIR)
set sdc_file $::env(LAYOUT_SDC)
file mkdir $layout_dir
set_thread_count $thread_count

# Reset assertion
# The timer follows the reset synchronizers' clear arcs only when asked to. With
# them, each reset port's maximum delay reaches the flops and outputs behind the
# synchronizer, not only its clear pin.
set sta_preset_clear_arcs_enabled 1

proc read_libraries {} {
  global platform_dir corner vt_tags vt_names macro_master
  foreach name $vt_names {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $name $corner]
    }
  }
  read_liberty $platform_dir/lib/NLDM/$macro_master.lib
}

proc read_physical_libraries {} {
  global platform_dir vt_tags macro_master
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
}

# Wire parasitics
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
proc set_parasitics {} {
  global platform_dir pdn
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $pdn(m8_resistance)
  set_layer_rc -layer M9 -resistance $pdn(m9_resistance)
}

proc read_stage {name} {
  global layout_dir sdc_file signal_layers clock_layers
  read_libraries
  read_db $layout_dir/$name.odb
  read_sdc $sdc_file
  set_parasitics
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc write_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

proc core_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
              [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc macro_instances {} {
  global macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend found $inst
    }
  }
  return $found
}

# Standard-cell area without taps and fill, over the core less macros and halos
proc report_utilization {label} {
  global floorplan
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  lassign [core_box] cx0 cy0 cx1 cy1
  set boxes {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend boxes [list [expr {max($cx0, [$box xMin] / $dbu - $floorplan(halo))}] \
                        [expr {max($cy0, [$box yMin] / $dbu - $floorplan(halo))}] \
                        [expr {min($cx1, [$box xMax] / $dbu + $floorplan(halo))}] \
                        [expr {min($cy1, [$box yMax] / $dbu + $floorplan(halo))}]]
  }
  set blocked [union_area $boxes]
  set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $blocked}]
  set util [expr {$cell_area / $free}]
  puts [format "%s: cell area %.1f um2, core %.1f um2, macros with halos %.1f um2, utilization %.2f%%" \
          $label $cell_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}] $blocked [expr {100.0 * $util}]]
  return $util
}

# Area of a union of boxes, by sweeping the distinct x intervals
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $xa && $x1 >= $xb} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} {
        continue
      }
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + ($xb - $xa) * $covered}]
  }
  return $area
}

# Stage checks
# Each one stops the stage with an error, so that make and CI fail on it.
proc check_constraints {stage} {
  global layout_dir
  set report $layout_dir/reports/${stage}_check_setup.rpt
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    error "constraints have gaps (see $report):\n$text"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid != 0 || $oy % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}
