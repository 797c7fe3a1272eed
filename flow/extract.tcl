# Extraction of a routed DEF by OpenROAD, for the layout stages' timing on wires
#
# The router's own extraction spreads each wire's capacitance along it in
# short segments and grounds every coupling. Sign-off extracts the same layout
# with OpenROAD's extractor and the platform's via resistances, which lumps
# more of the capacitance at the far ends of long wires. On the base, a bank's
# SRAM clock then arrived 8 ps later at the fast corner, and hold into the SRAM
# inputs read 2.3 ps in sign-off against 9.0 ps on the router's wires; OpenSTA
# gave 9.05 and 2.30 ps on the two SPEF files, so the wires made the difference,
# not the timer. The stages therefore take their extracted wires from here.
#
# Environment: EXTRACT_DEF (input), EXTRACT_SPEF (output), FLOW_HOME.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(EXTRACT_DEF)

# Via resistances from the platform's RC settings, given there in kilohms a cut
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set vias 0
foreach {-> layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)} $rc_text] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "extract: the platform's via $layer is not in the technology"
  }
  $tech_layer setResistance [expr {$kohms * 1000.0}]
  incr vias
}
if {$vias < 8} {
  error "extract: $vias via resistances read from the platform, 8 expected"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $vias via resistances, [llength [[ord::get_db_block] getNets]] nets, written $::env(EXTRACT_SPEF)"
