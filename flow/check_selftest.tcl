# Each stage check must fail on a design broken on purpose
source [file join [file dirname [info script]] common.tcl]
read_physical_libraries
read_stage 3_place

proc expect_failure {label script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "selftest $label: failed as expected ($message)"
  } else {
    error "selftest $label: the check passed on a bad input"
  }
}

# An output without its delay
unset_output_delay -clock clk_core [get_ports fill_ready]
expect_failure constraints {check_constraints selftest}

# One macro moved onto its neighbour
set macros [macro_instances]
set first [lindex $macros 0]
set second [lindex $macros 1]
set saved [$first getOrigin]
$first setPlacementStatus PLACED
$first setOrigin {*}[$second getOrigin]
$first setPlacementStatus FIRM
expect_failure macros {check_macros}
$first setPlacementStatus PLACED
$first setOrigin {*}$saved
$first setPlacementStatus FIRM

# A cell with its ground pin cut off
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
        $iterm disconnect
        break
      }
    }
    break
  }
}
expect_failure supplies {check_supplies}

# Ports that meet logic with no buffer between: the placed database has no
# port buffers yet, so the final stage's check fails on it, and after the mend
# that the clock tree and routing stages make behind their setup repair it
# passes.
source [file join [file dirname [info script]] backend.tcl]
expect_failure port_buffers {check_port_buffers selftest}
mend_bare_ports selftest
check_port_buffers selftest
puts "selftest port_buffers: passed after the mend"
puts "selftest passed"
