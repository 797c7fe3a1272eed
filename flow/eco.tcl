# Timing ECO on the routed design: repair on extracted wires, reroute what changed
source [file join [file dirname [info script]] backend.tcl]
read_routed_stage 5_route
set report_dir $layout_dir/reports
file mkdir $report_dir
set start [clock seconds]

set_dont_use $dont_use_cells
use_port_references 5_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_extracted $layout_dir/5_route.spef
report_port_references eco
add_port_hold_margin $eco(port_hold_margin)
report_stage_timing eco_before

# Pins, masters and places of every net, to find the nets that the repair touches
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                      [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Repair
# Only ends under the margins and pins over their limits are mended, with cells added
# or resized; no buffer is taken out and no logic rebuilt, so every changed net
# is one whose pins changed. The repair estimates the wires of the cells that it
# adds, and the routed result has missed that estimate by up to 2 ps of hold, so
# a second round repairs on the wires of the first round's route.
set touched {}
set rounds 0
while {1} {
  set setup_slack [worst_slack max]
  set hold_slack [worst_slack min]
  set limit_misses [limit_violations]
  set stems [llength [delay_stems_under $eco(stem_setup_floor)]]
  puts [format "eco round %d: setup %.1f ps, hold %.1f ps, %d pins over their limits, %d delay stems short of setup" \
          [expr {$rounds + 1}] $setup_slack $hold_slack $limit_misses $stems]
  if {$setup_slack >= $eco(setup_margin) && $hold_slack >= $eco(hold_margin) && $limit_misses == 0 && $stems == 0} {
    break
  }
  if {$rounds == $eco(rounds)} {
    puts "eco: still under the margins after $rounds rounds"
    break
  }
  incr rounds

  set before [net_signatures]
  remove_fillers
  set cells_before [llength [get_cells *]]
  global_route -start_incremental
  if {$limit_misses > 0} {
    repair_design -slew_margin $eco(slew_margin)
  }
  if {$hold_slack < $eco(hold_margin)} {
    repair_hold -hold_margin $eco(hold_margin) -skip_pin_swap {*}$hold_repair_options
  }
  # A stem given its buffer back can leave a branch short of hold, which the
  # repair then mends on that branch.
  if {[mend_delay_stems $eco(stem_setup_floor)] > 0} {
    repair_hold -hold_margin $eco(hold_margin) -skip_pin_swap {*}$hold_repair_options
  }
  # Hold cells can slow a path that shares its start, such as rd_req_half into
  # both the request register and rd_req_ready, so setup is measured again.
  if {[worst_slack max] < $eco(setup_margin)} {
    repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap -skip_buffer_removal
  }
  detailed_placement
  set after [net_signatures]
  set changed {}
  dict for {name connections} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $connections} {
      lappend changed $name
    }
  }
  set block [ord::get_db_block]
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend touched {*}$changed
  puts "eco round $rounds: [expr {[llength [get_cells *]] - $cells_before}] cells added, [llength $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  filler_placement $route(fill_cells)
  global_connect
  check_placement
  set_thread_count $route(threads)
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  puts "eco detailed route: [drc_count $report_dir/eco_drc.rpt] violations"

  # Timing on extracted wires, after the database is written
  global_connect
  write_stage 6_eco
  extract_wires 6_eco
  read_extracted $layout_dir/6_eco.spef
}
if {$rounds == 0} {
  puts "eco: setup, hold and limits are within their margins on extracted wires; nothing to repair"
}
set touched [lsort -unique $touched]

global_connect
check_supplies
write_stage 6_eco
report_stage_timing eco
report_port_buffers "eco"
puts "eco stage: [expr {[clock seconds] - $start}] s"
