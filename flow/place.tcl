# Placement: global placement, scan stitching, repair and legalization
source [file join [file dirname [info script]] common.tcl]
read_stage 2_pdn
source $layout_dir/regions.tcl
set report_dir $layout_dir/reports
file mkdir $report_dir

proc region_density {box} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign $box x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set w [expr {min($x1, [$rbox xMax] / $dbu) - max($x0, [$rbox xMin] / $dbu)}]
    set h [expr {min($y1, [$rbox yMax] / $dbu) - max($y0, [$rbox yMin] / $dbu)}]
    if {$w > 0 && $h > 0} {
      set row_area [expr {$row_area + $w * $h}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    set ibox [$inst getBBox]
    set x [expr {([$ibox xMin] + [$ibox xMax]) / 2.0 / $dbu}]
    set y [expr {([$ibox yMin] + [$ibox yMax]) / 2.0 / $dbu}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
}

proc report_regions {label} {
  global region
  set line "$label density:"
  set channels {}
  foreach name [lsort -dictionary [array names region]] {
    set density [region_density $region($name)]
    append line [format " %s %.0f%%" $name [expr {100.0 * $density}]]
    if {[string match channel* $name]} {
      lappend channels $density
    }
  }
  puts $line
  puts [format "%s channel density: mean %.0f%%" $label \
          [expr {100.0 * [tcl::mathop::+ {*}$channels] / [llength $channels]}]]
}

# Read-ready registers
# rd_req_half reaches rd_req_ready through one select of the two ready bits,
# with 242 ps between the port budgets. The ready registers are held in a small
# region beside the two pins, so that the select sits there too; their own
# inputs come from the scoreboard with a whole cycle to spare.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ready_pin [[lindex [[$block findBTerm rd_req_ready] getBPins] 0] getBBox]
set ready_x [expr {([$ready_pin xMin] + [$ready_pin xMax]) / 2}]
set core [$block getCoreArea]
set ready_region [odb::dbRegion_create $block read_ready]
odb::dbBox_create $ready_region \
  [expr {$ready_x - int($place(ready_box_w) * $dbu / 2)}] [$core yMin] \
  [expr {$ready_x + int($place(ready_box_w) * $dbu / 2)}] [expr {[$core yMin] + int($place(ready_box_h) * $dbu)}]
set ready_group [odb::dbGroup_create $ready_region read_ready]
set ready_count 0
foreach inst [$block getInsts] {
  if {[string match {u_scoreboard.ready_q*} [$inst getName]]} {
    $ready_group addInst $inst
    incr ready_count
  }
}
if {$ready_count == 0} {
  error "no read-ready registers found"
}
puts "read-ready region: $ready_count registers"

# Global placement
# The middle region carries the crossbars and the port wires, so a partial
# blockage holds its cell density down. It covers taps, which legalization
# refuses, so it is taken off again before repair.
set middle_blockage [create_blockage -region $region(middle) -max_density $place(middle_density)]
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place(density) \
  -pad_left $place(pad_left) -pad_right $place(pad_right)
puts "global placement: [expr {[clock seconds] - $start}] s"

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
report_regions "global placement"
odb::dbBlockage_destroy $middle_blockage
write_stage 3_gpl

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement
check_macros
check_supplies
check_constraints place
report_regions "detailed placement"
set util [report_utilization "placement"]

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  > $report_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_design_area
write_stage 3_place
write_verilog $layout_dir/3_place.v

# Congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
puts "placement stage: [expr {[clock seconds] - $start}] s"
