# Layout and routing congestion pictures of the routed design
source [file join [file dirname [info script]] config.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(LAYOUT_DIR)/final.def
set image_dir $::env(IMAGE_DIR)
set rev $::env(REV)
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / $::env(IMAGE_WIDTH)}]

# The congestion map needs global routes, which the DEF does not keep, so the
# routed netlist is routed globally again on the same layers.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion

set pictures {
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $image_dir/layout_route_$rev.png

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -resolution $resolution $image_dir/congestion_route_$rev.png
}
gui::show $pictures false
