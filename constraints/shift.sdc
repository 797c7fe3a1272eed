# Scan shift mode, in ps and fF

# clk_core
set core_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric
set fabric_period 10000
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 50 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Test controls
# Every flop shifts and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers, so the reset pins act as plain synchronous inputs.
set_case_analysis 1 [get_ports test_mode]

source constraints/tbs_environment.sdc
source /opt/signoff/sdc.tcl

# Budget reference registers, one pick a clock
set core_reference [at_mean_arrival clk_core]
set fabric_reference [at_mean_arrival clk_fabric]

# Core-side ports
set core_inputs [get_ports {fill_* rd_* tok_* rst_core_n} -filter "direction == input"]
set core_outputs [get_ports {fill_* rd_* tok_*} -filter "direction == output"]
set_input_delay {*}$core_reference -max 3000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 3000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Fabric-side ports
set fabric_inputs [get_ports {ahb_* rst_fabric_n} -filter "direction == input"]
set fabric_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric_reference -max 3000 $fabric_inputs
set_input_delay {*}$fabric_reference -min 0 $fabric_inputs
set_output_delay {*}$fabric_reference -max 3000 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0 $fabric_outputs

# Scan chains stay within one clock domain, and a chain may be on either clock.
set_input_delay {*}$core_reference -max 3000 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core_reference -max 3000 [get_ports scan_out[*]]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out[*]]
set_input_delay {*}$fabric_reference -max 3000 -add_delay [get_ports scan_in[*]]
set_input_delay {*}$fabric_reference -min 0 -add_delay [get_ports scan_in[*]]
set_output_delay {*}$fabric_reference -max 3000 -add_delay [get_ports scan_out[*]]
set_output_delay {*}$fabric_reference -min 0 -add_delay [get_ports scan_out[*]]

source constraints/tbs_crossings.sdc
