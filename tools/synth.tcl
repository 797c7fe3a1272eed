# Synthesis of one revision with gatesyn: gatesyn tools/synth.tcl REVISION OUT [DEPTH]
# Runs from the repository root. DEPTH, when given, overrides FILL_QUEUE_DEPTH for this run only.
lassign $argv revision out depth
file mkdir $out
set_thread_count 8

# Libraries: SS corner, flops and clock gates in RVT only, logic in RVT, LVT and SLVT
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
read_liberty {*}$libs

# The macro comes last, because the first library sets the time unit.
read_liberty $lib_dir/fakeram_256x128.lib

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and layout swaps every DFFHQN for an SDFH of the same size.
# Scan flops, latches and falling-edge flops are never wanted. Clock gating stays off,
# so the only clock gates are those that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

# Sources by revision file list
set files {}
set list_file [open rtl/files_$revision.f]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lappend files $line
}
close $list_file

# A queue depth other than the package's goes into a copy of the package under OUT.
if {$depth ne ""} {
  set package_file [open rtl/tbs_pkg.sv]
  set text [read $package_file]
  close $package_file
  if {![regsub {(FILL_QUEUE_DEPTH\s*=\s*)\d+} $text "\\1$depth" text]} {
    error "FILL_QUEUE_DEPTH not found in rtl/tbs_pkg.sv"
  }
  set package_copy $out/tbs_pkg.sv
  set package_file [open $package_copy w]
  puts -nonewline $package_file $text
  close $package_file
  set files [lreplace $files [lsearch -exact $files rtl/tbs_pkg.sv] [lsearch -exact $files rtl/tbs_pkg.sv] $package_copy]
}
read_rtl -top intrados_tbs {*}$files

# Registers stay as written and store the RTL's value, for the register-level checks.
set_reset_inputs {rst_core_n rst_fabric_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages

# Netlist and reports
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_wns > $out/timing.rpt
report_tns >> $out/timing.rpt
report_checks -path_count 10 >> $out/timing.rpt
foreach clock {clk_core clk_fabric} {
  report_checks -path_count 5 -to [all_registers -clock $clock -data_pins] > $out/timing_$clock.rpt
  report_checks -path_count 5 -from [all_registers -clock $clock -output_pins] >> $out/timing_$clock.rpt
}
report_estimate -path_count 4 > $out/estimate.rpt

# Cell summary: flops, buffers and SLVT share among standard cells
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 logic 0 slvt 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master eq "fakeram_256x128"} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_SL $master]} { dict incr counts slvt }
  if {[string match DFF* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } else {
    dict incr counts logic
  }
}
set summary [open $out/summary.txt w]
dict for {name value} $counts { puts $summary "$name $value" }
puts $summary [format "slvt_share %.4f" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "wns [worst_slack -max]"
close $summary
