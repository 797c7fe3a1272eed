# Router options for the layout stages, sourced by flow/backend.tcl

# Hold repair
# By default the router also pads ends that meet the hold margin narrowly. On the
# final revision that padding was about 4,600 of its 11,900 hold cells, so only
# ends under the margin are repaired, and the ECO on extracted wires keeps the
# last few picoseconds.
set hold_repair_options {-hold_missed_only}

# Clock tree
# The tree builder spends skew on timing unless a bound is given. 60 ps leaves
# 20 ps of the 80 ps limit for routing and the corners.
set cts_tree_options {-max_skew 60}
