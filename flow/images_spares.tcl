# Pictures of spare cells: the final with every spare cluster highlighted
# (VIEW=spares), or the region that ECO 2 changed with the spares that it
# used highlighted (VIEW=eco2, from the ECO's report of spares used)
source [file join [file dirname [info script]] config.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(LAYOUT_DIR)/final.def
set image_dir $::env(IMAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells to highlight
set marked {}
if {$::env(VIEW) eq "spares"} {
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      lappend marked [$inst getName]
    }
  }
} else {
  set handle [open $::env(LAYOUT_DIR)/reports/eco2_spares.rpt]
  foreach line [split [read $handle] \n] {
    if {$line ne "" && ![string match #* $line]} {
      lappend marked [lindex $line 1]
    }
  }
  close $handle
}
if {[llength $marked] == 0} {
  error "images_spares: no cell to highlight"
}

# Area: the die, or the box around the used spares with a margin
if {$::env(VIEW) eq "spares"} {
  set die [$block getDieArea]
  set region [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
} else {
  set xs {}
  set ys {}
  foreach name $marked {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set margin [expr {10 * $dbu}]
  set region [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
                [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
                [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
                [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
}
puts "images_spares: [llength $marked] cells highlighted in [format {%.1f %.1f %.1f %.1f} {*}$region] um"
set resolution [expr {([lindex $region 2] - [lindex $region 0]) / $::env(IMAGE_WIDTH)}]
set image $image_dir/$::env(IMAGE_NAME)

set pictures {
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach name $marked {
  gui::highlight_inst $name 0
}
save_image -area $region -resolution $resolution $image
}
gui::show $pictures false
