# Taps and power grid
source [file join [file dirname [info script]] common.tcl]
read_stage 1_floorplan

# Taps
# Rows beside the macro columns are short, so each row piece gets a tap at both
# ends as well as one every tap distance.
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance $pdn(tap_distance) -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 carries the crossbar buses over the macro columns, so its straps are
# sparse; M7 to M9 carry the current down to the M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set key [string tolower $layer]
  add_pdn_stripe -grid core -layer $layer -width $pdn(${key}_width) -spacing $pdn(${key}_spacing) \
    -pitch $pdn(${key}_pitch) -offset $pdn(${key}_offset)
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m67_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m89_cut_pitch)

# SRAM grid
# The macros' supply pins are M4 bars across their width; M5 straps cross them.
define_pdn_grid -name sram -macro -cells $macro_master -halo $floorplan(halo) -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
  -pitch $pdn(macro_m5_pitch) -offset $pdn(m5_offset)
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set util [report_utilization "power grid"]
write_stage 2_pdn
