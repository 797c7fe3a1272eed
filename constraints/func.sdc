# Functional mode, in ps and fF

# clk_core
set core_period 909.09
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric
# clk_fabric runs at 6/11 of the rate of clk_core, and its period is written so,
# which gives the clocks a common period of 11 clk_core cycles. Rounded on its
# own (1666.7 ps) it shared none with clk_core, and the timer warned of that on
# every search of the paths between them before their exceptions were applied.
set fabric_period [expr {$core_period * 11 / 6}]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 50 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Test controls
# Scan shift is off and the reset synchronizers are in use in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is open only in test.
set_case_analysis 0 [get_ports test_mode]

source constraints/tbs_environment.sdc
source /opt/signoff/sdc.tcl

# Budget reference registers
# Each budget counts from the register that at_mean_arrival picks nearest the
# mean clock arrival of the one corner that sign-off loads. The layout times
# its slow and fast corners in one session, where that helper would settle on
# one register for both, so the layout names sign-off's pick of each corner in
# port_reference_pins: the slow corner's for -max and the fast corner's for -min.
foreach clock {clk_core clk_fabric} {
  if {[info exists ::port_reference_pins($clock,max)]} {
    foreach side {max min} {
      set ::budget_reference($clock,$side) \
        [list -clock $clock -reference_pin [get_pins $::port_reference_pins($clock,$side)]]
    }
  } else {
    set ::budget_reference($clock,max) [at_mean_arrival $clock]
    set ::budget_reference($clock,min) $::budget_reference($clock,max)
  }
}

# Fill port
set fill_inputs [get_ports {fill_valid fill_data[*] fill_row[*] fill_desc[*] fill_mask[*]}]
set_input_delay {*}$::budget_reference(clk_core,max) -max 455 $fill_inputs
set_input_delay {*}$::budget_reference(clk_core,min) -min 0 $fill_inputs
set_output_delay {*}$::budget_reference(clk_core,max) -max 455 [get_ports fill_ready]
set_output_delay {*}$::budget_reference(clk_core,min) -min 0 [get_ports fill_ready]

# Read port
set read_inputs [get_ports {rd_req_valid rd_req_half rd_req_col rd_req_addr[*]}]
set read_outputs [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data[*]}]
set_input_delay {*}$::budget_reference(clk_core,max) -max 320 $read_inputs
set_input_delay {*}$::budget_reference(clk_core,min) -min 0 $read_inputs
set_output_delay {*}$::budget_reference(clk_core,max) -max 320 $read_outputs
set_output_delay {*}$::budget_reference(clk_core,min) -min 0 $read_outputs

# Tokens
set token_inputs [get_ports {tok_full_ready tok_free_valid tok_free_half}]
set token_outputs [get_ports {tok_full_valid tok_full_half tok_full_tile[*] tok_free_ready}]
set_input_delay {*}$::budget_reference(clk_core,max) -max 365 $token_inputs
set_input_delay {*}$::budget_reference(clk_core,min) -min 0 $token_inputs
set_output_delay {*}$::budget_reference(clk_core,max) -max 365 $token_outputs
set_output_delay {*}$::budget_reference(clk_core,min) -min 0 $token_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$::budget_reference(clk_fabric,max) -max 750 $ahb_inputs
set_input_delay {*}$::budget_reference(clk_fabric,min) -min 0 $ahb_inputs
set_output_delay {*}$::budget_reference(clk_fabric,max) -max 750 $ahb_outputs
set_output_delay {*}$::budget_reference(clk_fabric,min) -min 0 $ahb_outputs

# Resets
# rst_core_n clears the two synchronizer flops at once, and through their clear
# arcs reaches every other core flop and the ready and valid outputs, which it
# gates directly. The reset is held for at least 14 clk_core cycles, so the
# assertion gets two cycles, less the output delay at an output. The timer
# follows clear arcs only with sta_preset_clear_arcs_enabled set, as the layout
# flow and the own reset check set it; without it this bound ends at the
# synchronizers. The release is a register path, timed by the clock.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_core_n]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_core_n]
# rst_fabric_n likewise, bounded to one clk_fabric period
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports rst_fabric_n]
# No hold relation to the clock
set_false_path -hold -from [get_ports rst_fabric_n]

# Scan ports
# They carry no data while scan_en is low, and the chains that start and end at
# them reach every bank column, so they get a nominal 100 ps outside the block
# and stay timed without an exception. Layout stitches the clk_fabric flops
# into the last chain, which is timed against its own clock.
set core_scan_ports {}
for {set k 0} {$k < 39} {incr k} {
  lappend core_scan_ports scan_in[$k] scan_out[$k]
}
set_input_delay {*}$::budget_reference(clk_core,max) -max 100 [get_ports $core_scan_ports -filter "direction == input"]
set_input_delay {*}$::budget_reference(clk_core,min) -min 0 [get_ports $core_scan_ports -filter "direction == input"]
set_output_delay {*}$::budget_reference(clk_core,max) -max 100 [get_ports $core_scan_ports -filter "direction == output"]
set_output_delay {*}$::budget_reference(clk_core,min) -min 0 [get_ports $core_scan_ports -filter "direction == output"]
set_input_delay {*}$::budget_reference(clk_fabric,max) -max 100 [get_ports scan_in[39]]
set_input_delay {*}$::budget_reference(clk_fabric,min) -min 0 [get_ports scan_in[39]]
set_output_delay {*}$::budget_reference(clk_fabric,max) -max 100 [get_ports scan_out[39]]
set_output_delay {*}$::budget_reference(clk_fabric,min) -min 0 [get_ports scan_out[39]]

source constraints/tbs_crossings.sdc
