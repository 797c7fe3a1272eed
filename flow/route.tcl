# Routing: global route, repair, fill, detailed route
source [file join [file dirname [info script]] backend.tcl]
read_routed_stage 4_cts
set report_dir $layout_dir/reports
file mkdir $report_dir
set start [clock seconds]

set_dont_use $dont_use_cells
use_port_references 4_cts
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Global route
# Without -allow_congestion the router stops on overflow, and so does the stage.
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair on global routes
global_route -start_incremental
repair_design_all_modes
repair_timing -setup
mend_bare_ports "global route"
repair_hold -hold_margin $route(hold_margin) {*}$hold_repair_options
# Hold cells can land far from their loads, so their nets are checked again.
repair_design_all_modes
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
global_connect
check_placement

estimate_parasitics -global_routing
report_stage_timing global_route_repaired
report_clock_tree "global route" global_route

# Detailed routing starts only from a clock that is nearly met, since a far
# miss costs a long route and is mended in the netlist, not in the wires.
set setup_slack [worst_slack max]
if {$setup_slack < $route(setup_floor)} {
  error [format "setup slack %.1f ps at global route is below %.1f ps: not routing in detail" \
           $setup_slack $route(setup_floor)]
}

# Fill
# Fill and decap cells go in before the detailed route, because the decap
# cells carry M1 obstructions that the router must see.
filler_placement $route(fill_cells)
global_connect
check_placement

# Detailed route
set_thread_count $route(threads)
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set violations [drc_count $report_dir/route_drc.rpt]
puts "detailed route: $violations violations"

# Antennas
# The ASAP7 technology LEF holds no antenna rules, so the check finds nothing
# and there is nothing to repair; it runs to show that.
check_antennas -report_file $report_dir/route_antenna.rpt

global_connect
check_supplies
set util [report_utilization "routing"]
report_design_area
write_stage 5_route

# Timing on extracted wires
# The written DEF is extracted in a session of its own.
extract_wires 5_route
pick_port_references 5_route $layout_dir/5_route.spef [dict values $timing_corners] 5_route
use_port_references 5_route
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_extracted $layout_dir/5_route.spef
report_port_references routed
report_stage_timing route
report_port_buffers "routed"
report_clock_tree "routed" route
puts "routing stage: [expr {[clock seconds] - $start}] s"
