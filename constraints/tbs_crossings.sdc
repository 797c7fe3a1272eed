# Paths between clk_core and clk_fabric

# Every path between the two clocks ends in a two-flop synchronizer, or in held data
# that a synchronized toggle qualifies three destination edges later. A bound of one
# period of the capturing clock lets held data settle before its toggle can be seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Core to fabric, bounded to one clk_fabric period for the same reason
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
