# Slacks of the endpoints that ECO 1 adds or feeds, on a finished layout, as
# the flow's timer reads them: both corners, the stage's extracted wires and
# the final stage's reference registers. Writes one line an endpoint:
# endpoint, worst setup slack, worst hold slack (ps).
#
# Environment: as for the layout stages, with ENDPOINTS_OUT.
source [file join [file dirname [info script]] backend.tcl]
read_routed_stage final
use_port_references final
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_extracted $layout_dir/final.spef

set patterns {
  u_cdc.snap_held* u_cdc.snap_copy* u_cdc.fill_stall_count* u_cdc.fill_stall_event*
  u_ahb_regs.data_phase_index* u_cdc.u_fill_stall_gate.u_icg
}
set handle [open $::env(ENDPOINTS_OUT).new w]
puts $handle "# endpoint setup_ps hold_ps, written by flow/eco1_endpoints.tcl on $layout_dir/final.odb"
set count 0
foreach pattern $patterns {
  foreach cell [get_cells $pattern] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_full_name $pin]
      if {![regexp {/(D|ENA)$} $name]} {
        continue
      }
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      puts $handle [format "%s %s %s" $name $setup $hold]
      incr count
    }
  }
}
close $handle
file rename -force $::env(ENDPOINTS_OUT).new $::env(ENDPOINTS_OUT)
puts "eco1 endpoints: $count written to $::env(ENDPOINTS_OUT)"
