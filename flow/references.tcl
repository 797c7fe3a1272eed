# Budget reference registers of one corner, picked as sign-off picks them
#
# Sign-off times one corner a session and takes each port budget's reference
# register from at_mean_arrival there, on OpenSTA. This session does the same
# on a stage's DEF: the corner's libraries, the stage's extracted wires
# (placement estimates before routing) and the functional constraints.
#
# Environment: REV, LAYOUT_DIR, LAYOUT_SDC, FLOW_HOME, CORNER, REFERENCE_STAGE,
# REFERENCE_SPEF (empty before routing), REFERENCE_OUT.
source [file join [file dirname [info script]] backend.tcl]
set corner $::env(CORNER)
set_thread_count 1
read_libraries
read_physical_libraries
read_def $layout_dir/$::env(REFERENCE_STAGE).def
set_parasitics

# Wires
if {$::env(REFERENCE_SPEF) ne ""} {
  read_spef $::env(REFERENCE_SPEF)
} else {
  set_wire_rc -clock -layer $cts(wire_layer)
  set_wire_rc -signal -layers $cts(signal_layers)
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $sdc_file

# Picks
set handle [open $::env(REFERENCE_OUT).new w]
puts $handle "# Budget reference registers at $corner on $::env(REFERENCE_STAGE), written by flow/references.tcl"
foreach clock {clk_core clk_fabric} {
  set words $::budget_reference($clock,max)
  if {[llength $words] != 4} {
    error "references: no reference register for $clock at $corner"
  }
  set pin [lindex $words 3]
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $handle [list set port_reference($clock,$corner) $name]
  puts $handle [list set port_reference_arrival($clock,$corner) [list $early $late]]
  puts [format "reference %s at %s: %s, rise %.2f:%.2f ps" $clock $corner $name $early $late]
}
close $handle
file rename -force $::env(REFERENCE_OUT).new $::env(REFERENCE_OUT)
