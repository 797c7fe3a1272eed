# Layout and congestion pictures of the placed design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DIR)/3_place.def
set image_dir $::env(IMAGE_DIR)
set rev $::env(REV)
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / $::env(IMAGE_WIDTH)}]

# The pictures are drawn in a window opened for the purpose, which closes again.
set pictures {
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
save_image -resolution $resolution $image_dir/layout_place_$rev.png

# Congestion from the wires' bounding boxes (RUDY), over cells and macros
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -resolution $resolution $image_dir/congestion_place_$rev.png
}
gui::show $pictures false
