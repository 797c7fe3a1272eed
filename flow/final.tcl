# Final views: database, DEF and netlist, then timing on extracted wires
source [file join [file dirname [info script]] backend.tcl]
read_routed_stage 6_eco
set report_dir $layout_dir/reports
file mkdir $report_dir
set start [clock seconds]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

global_connect
check_placement
check_macros
check_supplies

# Views
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [get_lib_cells {FILLER* DECAP*}] $layout_dir/final.v

# Router checks on the finished wiring
drt::check_drc -output_file $report_dir/final_drc.rpt
puts "final: [drc_count $report_dir/final_drc.rpt] routing violations"
check_antennas -report_file $report_dir/final_antenna.rpt

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_extracted $layout_dir/final.spef
report_stage_timing final
report_clock_tree "final" final
report_bank_skew [bank_input_registers] $report_dir/final_bank_skew.rpt
set util [report_utilization "final"]
report_design_area
puts "final stage: [expr {[clock seconds] - $start}] s"
