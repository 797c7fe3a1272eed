# Hand-off views of a finished revision, one view a session
source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# A timing view reads only its own corner. With several corners loaded, the
# fast view would take the slow corner's clock-to-output and hide hold misses
# at the level above.
if {$view in {SS TT FF}} {
  set corner $view
}
read_libraries
read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef

# Reference registers as sign-off picks them: each timing view takes its own
# corner's, and the constraint views the slow corner's for -max and the fast
# corner's for -min, as the layout stages do.
source $layout_dir/final_references.tcl
foreach clock {clk_core clk_fabric} {
  if {$view in {SS TT FF}} {
    set ::port_reference_pins($clock,max) $port_reference($clock,$view)
    set ::port_reference_pins($clock,min) $port_reference($clock,$view)
  } else {
    set ::port_reference_pins($clock,max) $port_reference($clock,SS)
    set ::port_reference_pins($clock,min) $port_reference($clock,FF)
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

switch $view {
  lef {
    write_abstract_lef $view_dir/$design_top.lef
  }
  func - shift {
    write_sdc -digits 3 $view_dir/$design_top.$view.sdc
  }
  default {
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
      $view_dir/${design_top}_$corner.lib
  }
}
