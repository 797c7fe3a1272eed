# Router options for the layout stages, sourced by flow/backend.tcl

# Hold repair
# By default the router also pads ends that meet the hold margin narrowly. On the
# final revision that padding was about 4,600 of its 11,900 hold cells, so only
# ends under the margin are repaired, and the ECO on extracted wires keeps the
# last few picoseconds.
set hold_repair_options {-hold_missed_only}
