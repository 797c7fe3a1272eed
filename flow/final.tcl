# Final views: database, DEF and netlist, then timing on extracted wires
source [file join [file dirname [info script]] backend.tcl]
# The final revision starts from its spare stage
set final_start 6_eco
if {[info exists ::env(FINAL_START)]} {
  set final_start $::env(FINAL_START)
}
read_routed_stage $final_start
set report_dir $layout_dir/reports
file mkdir $report_dir
set start [clock seconds]

use_port_references 5_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Slew on the ECO's extracted wires
# A hold cell that the ECO adds can load its driver past the slew limit once it
# is routed, which the ECO's estimates did not show (327 ps against 320 on the
# final). Such drivers are mended here on extracted wires, against a target a
# little under the limit for sign-off's own extraction, and their nets routed
# again. The stage's reports then hold the same target.
if {[file exists $layout_dir/$final_start.spef]} {
  read_extracted $layout_dir/$final_start.spef
} else {
  read_extracted $layout_dir/5_route.spef
}
set_max_transition $eco(slew_target) [current_design]
set slew_misses [limit_violations]
puts "final: $slew_misses pins over a slew of $eco(slew_target) ps on extracted wires"
if {$slew_misses > 0} {
  set_dont_use $dont_use_cells
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  repair_design
  detailed_placement
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "final: [dict size $nets] nets to route again after the slew repair"
  global_route -end_incremental
  filler_placement $route(fill_cells)
  global_connect
  set_thread_count $route(threads)
  detailed_route -output_drc $report_dir/final_slew_drc.rpt -verbose 1
}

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
extract_wires final

# Reference registers of the finished layout, which sign-off picks again; the
# typical corner's serves the hand-off views.
pick_port_references final $layout_dir/final.spef {SS TT FF} final
use_port_references final
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_max_transition $eco(slew_target) [current_design]
read_extracted $layout_dir/final.spef
report_port_references final
report_stage_timing final
report_port_buffers "final"
check_port_buffers final
report_clock_tree "final" final
report_bank_skew [bank_input_registers] $report_dir/final_bank_skew.rpt
set util [report_utilization "final"]
report_design_area
puts "final stage: [expr {[clock seconds] - $start}] s"
