# Clock tree: tree synthesis, timing repair at both corners, legalization
source [file join [file dirname [info script]] backend.tcl]
read_routed_stage 3_place
set report_dir $layout_dir/reports
file mkdir $report_dir
set start [clock seconds]

set_dont_use $dont_use_cells

# Port buffers
# Every port gets a buffer of its own beside it, so that its load and drive
# are the same in every layout; placement leaves ports with few loads bare.
buffer_ports -buffer_cell $cts(port_buffer)

# Ports left with a distant buffer
# buffer_ports passes over an input whose only loads are buffers, and placement
# may have put such a buffer far from the pin, halfway to its registers (110 um
# on fill_data[9] of the base in release 1.0). The hand-off views model that
# port wire as a lumped pin load, 8 ps from the routed block at SS, so those
# ports get a buffer at the pin as well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set far_ports 0
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $cts(test_ports)} {
    continue
  }
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest {}
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne {} && $nearest > $cts(port_buffer_reach)} {
    set x [expr {min(max($pin_x, $core_x0), $core_x1 - 2.0)}]
    set y [expr {min(max($pin_y, $core_y0), $core_y1 - 2.0)}]
    insert_buffer -buffer_cell $cts(port_buffer) -net [[$bterm getNet] getName] -location [list $x $y] \
      -buffer_name port_input -net_name port_input
    puts [format "port buffer added at %s, whose nearest load was %.1f um away" $name $nearest]
    incr far_ports
  }
}
puts "port buffers added at $far_ports ports with distant loads"

# Reset synchronizers in scan shift
# test_mode bypasses the reset synchronizers in shift, and their asynchronous
# reset pins then get a removal check against the reset port, which the clock
# tree would lose. A delay cell ahead of those pins is harmless in functional
# mode, where the reset path has a bound of a clock period or more.
set reset_pins [dict create]
foreach pin [get_pins -quiet {*/RESETN */SETN}] {
  if {[get_property $pin direction] eq "input"} {
    foreach source_pin [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $source_pin is_port]} {
        dict lappend reset_pins [get_full_name [get_nets -of_objects $pin]] $pin
        break
      }
    }
  }
}
# The cells are kept from later repair, which would take them out as buffers
# that functional timing does not need.
dict for {net loads} $reset_pins {
  set_dont_touch [insert_buffer -buffer_cell $cts(reset_delay_cell) -load_pins $loads -buffer_name reset_delay \
                    -net_name reset_delay]
}
puts "reset delay cells: [dict size $reset_pins]"
detailed_placement

# Wire values
# The platform prices clock wires at a mean of all layers; the tree's trunks
# run on M5, which has under half that resistance. Signal wires are priced as
# the M3 and M4 pair that carries most short nets.
set_wire_rc -clock -layer $cts(wire_layer)
set_wire_rc -signal -layers $cts(signal_layers)
estimate_parasitics -placement

# Registers that drive each bank's macro inputs
set bank_registers [bank_input_registers]

# Tree
# The SRAM clock pins stay behind their half's clock gate, which is their only
# clock path. The builder balances that gate's branch against the registers,
# and the bank report below shows how close each bank's macros and input
# registers land.
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) {*}$cts_tree_options
report_cts -out_file $report_dir/cts_tree.rpt

# Budget reference registers on the built tree, picked one corner a session
write_def $layout_dir/4_cts_tree.def
pick_port_references 4_cts_tree "" [dict values $timing_corners] 4_cts
use_port_references 4_cts

# Port delays follow the built tree, so the constraints are read again now
# that their helper sees the registers' clock arrivals.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_port_references "clock tree"
report_clock_tree "tree" cts_before_repair

# Repair
# Setup is repaired at the slow corner, then hold at both, with a margin that
# the routed wires will eat into. Scan chains link flops behind different clock
# gates, whose clocks part near the root, so most chain links miss hold by the
# derate on the parted branches; that takes more hold cells than the default
# cap of a fifth of the instances.
repair_design_all_modes
repair_timing -setup
mend_bare_ports "clock tree"
set cells_before [llength [get_cells *]]
repair_hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent) {*}$hold_repair_options
set hold_cells [expr {[llength [get_cells *]] - $cells_before}]
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
check_supplies
report_clock_tree "repaired tree" cts
report_bank_skew $bank_registers $report_dir/cts_bank_skew.rpt
report_stage_timing cts
report_port_buffers "clock tree"
puts "hold repair: $hold_cells cells added"
set util [report_utilization "clock tree"]
report_design_area

write_stage 4_cts
puts "clock tree stage: [expr {[clock seconds] - $start}] s"
