# Synthesis of one module mapped to the spare cells' masters with gatesyn:
# gatesyn tools/synth_spares.tcl SOURCE_DIR MODULE OUT
# For a metal-only ECO: only the masters of the spare clusters are free, and
# flops map to the plain flop that the layout's spare scan flop stands for.
lassign $argv source_dir module out
file mkdir $out
set_thread_count 4

# Libraries: SS corner, RVT
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
foreach group {SIMPLE AO OA} {
  lappend libs $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_211120.lib.gz
}
read_liberty {*}$libs

# Every cell but the spare masters is barred
set spare_masters {INVx2 BUFx2 NAND2xp5 NOR2xp33 AOI22xp5 OAI22xp5 XOR2xp5 DFFHQNx1}
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {[regsub {_ASAP7_75t_R$} $name {} base] && $base ni $spare_masters} {
    lappend barred $name
  }
}
set_dont_use $barred
puts "synth_spares: [llength $barred] cells barred, free: $spare_masters"

# The module and the packages it imports, from the revision's file list
set files {}
set list_file [open $source_dir/rtl/files_final.f]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lappend files $source_dir/$line
}
close $list_file
read_rtl -top $module {*}$files

set_reset_inputs {fabric_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
synthesize -goal area

write_netlist $out/synth.v
report_cell_usage -flat > $out/cells.rpt
