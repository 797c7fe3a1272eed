# Layout settings of intrados_tbs, by stage

# Platform and libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_top intrados_tbs
set corner SS
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}
set macro_master fakeram_256x128
set site_name asap7sc7p5t
set thread_count 8

# Routing layers
set signal_layers M2-M7
set clock_layers M2-M7

# Floorplan
# The die is sized by the revision named in outline_rev; every other revision
# reads that outline back, so that macros and pins stay where they are.
set floorplan(outline_rev) final
set floorplan(target_util) 0.47
# Outline frozen with the RTL: sized by the rule above from the final netlist
# of commit 1020017 (12,703 um2 after scan, 47% at the start of placement).
set floorplan(die) {302.832 189.270}
set floorplan(aspect) 1.6
set floorplan(core_margin) 2.16
set floorplan(die_snap_x) 0.054
set floorplan(die_snap_y) 0.27
set floorplan(snap_x) 0.432
set floorplan(snap_y) 2.16
set floorplan(halo) 2.0
set floorplan(channel_min) 12.0
set floorplan(channel_max) 14.0
set floorplan(middle) 35.0
set floorplan(middle_min) 30.0
set floorplan(half_pitch) 86.4
set floorplan(half1_flip) 0
set floorplan(bank_regexp) {bank\D*(\d+)}
set floorplan(half_regexp) {(?:_h|half\D*)(\d+)}
set floorplan(banks) 8
set floorplan(west_banks) {0 1 2 3}

# Pins, by edge: prefixes, layer, spacing in tracks
set pins(north) {fill_}
set pins(south) {rd_}
set pins(west) {tok_ ahb_ clk_fabric rst_fabric_n}
set pins(east) {clk_core rst_core_n scan_ test_mode}
set pins(north,layer) M5
set pins(south,layer) M5
set pins(west,layer) M6
set pins(east,layer) M6
set pins(north,step) 3
set pins(south,step) 3
set pins(west,step) 3
set pins(east,step) 6
set pins(word_count) 8

# Power grid
set pdn(tap_distance) 25
set pdn(rail_width) 0.018
set pdn(rail_pitch) 0.54
set pdn(m5_width) 0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 5.4
set pdn(m5_offset) 0.3
set pdn(m6_width) 0.288
set pdn(m6_spacing) 0.096
set pdn(m6_pitch) 21.6
set pdn(m6_offset) 5.0
set pdn(m7_width) 0.544
set pdn(m7_spacing) 0.48
set pdn(m7_pitch) 10.8
set pdn(m7_offset) 2.0
set pdn(m8_width) 1.6
set pdn(m8_spacing) 1.6
set pdn(m8_pitch) 21.6
set pdn(m8_offset) 4.0
set pdn(m9_width) 1.6
set pdn(m9_spacing) 1.6
set pdn(m9_pitch) 21.6
set pdn(m9_offset) 4.0
set pdn(macro_m5_pitch) 2.16
set pdn(m67_cut_pitch) 0.078
set pdn(m89_cut_pitch) 0.114
set pdn(m8_resistance) 8.4e-3
set pdn(m9_resistance) 8.9e-3

# Scan
set scan(gate_penalty) 25.0
set scan(last_domain) clk_fabric
set scan(walk_bucket) 4.0
set scan(chains) 40
set scan(max_length) 800
set scan(flop_regexp) {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$}
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out

# Placement
set place(ready_box_w) 12.0
set place(ready_box_h) 6.48
set place(density) 0.60
set place(middle_density) 35
set place(pad_left) 1
set place(pad_right) 1

# Floorplan check of the placed design
# Utilization is measured after repair, so the band allows for its buffers.
set check(util_band,final) {45 52}
set check(util_band,base) {40 48}
