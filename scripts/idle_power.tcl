# Standard-cell power of the idle and workload runs at one corner, from their switching activity
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/common.tcl
set corner $::env(POWER_CORNER)
set_thread_count 2

read_libraries
read_physical_libraries
read_def $::env(POWER_DEF)
read_sdc $sdc_file

# Parasitics
# A routed layout brings its extracted SPEF and built clock tree; a placed one
# gets wire estimates and ideal clocks.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
  puts "PARASITICS spef $::env(POWER_SPEF)"
} else {
  set_parasitics
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
}

foreach {run activity} $::env(POWER_RUNS) {
  read_saif -scope tbs_tb/dut $activity
  report_activity_annotation > $layout_dir/annotation_${run}_$corner.rpt
  report_power -digits 6 > $layout_dir/power_${run}_$corner.rpt
  puts "POWER $run $corner $layout_dir/power_${run}_$corner.rpt"
}
