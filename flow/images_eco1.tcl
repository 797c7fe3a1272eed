# Picture of the control region of the final with ECO 1, with the cells that
# the ECO added highlighted (every cell missing from the released database)
source [file join [file dirname [info script]] config.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(LAYOUT_DIR)/final.def
set image_dir $::env(IMAGE_DIR)

set released [dict create]
set handle [open $::env(LAYOUT_DIR)/eco1_released.txt]
foreach line [split [read $handle] \n] {
  if {$line ne "" && ![string match #* $line]} {
    dict set released $line 1
  }
}
close $handle

# New cells, and the box around most of them: a few hold and repair cells lie
# far off, so the box spans the 5th to 95th percentile of the cells' places
set block [ord::get_db_block]
set added {}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] || [string match FILLER_* $name]} {
    continue
  }
  lappend added $name
  set b [$inst getBBox]
  lappend xs [expr {([$b xMin] + [$b xMax]) / 2}]
  lappend ys [expr {([$b yMin] + [$b yMax]) / 2}]
}
if {[llength $added] == 0} {
  error "images_eco1: no added cell found"
}
proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {15 * $dbu}]
set region [list [expr {([percentile $xs 0.05] - $margin) / double($dbu)}] \
              [expr {([percentile $ys 0.05] - $margin) / double($dbu)}] \
              [expr {([percentile $xs 0.95] + $margin) / double($dbu)}] \
              [expr {([percentile $ys 0.95] + $margin) / double($dbu)}]]
puts "images_eco1: [llength $added] added cells, most within [format {%.1f %.1f %.1f %.1f} {*}$region] um"
set resolution [expr {([lindex $region 2] - [lindex $region 0]) / $::env(IMAGE_WIDTH)}]

set pictures {
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach name $added {
  gui::highlight_inst $name 0
}
save_image -area $region -resolution $resolution $image_dir/eco1_control_region.png
}
gui::show $pictures false
