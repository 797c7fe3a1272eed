# Set-up shared by the stages after placement
source [file join [file dirname [info script]] common.tcl]

# Timing corners from the clock tree on: name and library tag
set timing_corners {slow SS fast FF}

# Cells that repair may not add: sequential cells, clock gates and the
# platform's weakest sizes. The HB delay cells stay free for hold repair.
set dont_use_cells {SDF* DFF* DHL* DLL* ICG* *x1p*_ASAP7* *xp33_ASAP7*}

# Clock tree
set cts(port_buffer) BUFx2_ASAP7_75t_R
set cts(port_buffer_reach) 10.0
set cts(test_ports) {scan_en test_mode}
set cts(reset_delay_cell) HB4xp67_ASAP7_75t_R
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(wire_layer) M5
set cts(signal_layers) {M3 M4}
set cts(hold_margin) 5
set cts(local_skew_goal) 15
set cts(hold_buffer_percent) 40

# Hold repair and tree options of the router in use, from the hook file that
# the make rules name; with none, both run with the settings above alone.
set hold_repair_options {}
set cts_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Routing
set route(threads) 8
set route(hold_margin) 5
set route(setup_floor) -100

# Fill and decap cells of every threshold flavour, since the filler must match
# the implant of its neighbours
set route(fill_cells) {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# ECO on extracted wires
# Ends under these margins are mended. The stages' wires are extracted as
# sign-off extracts them (flow/extract.tcl), and the ECO's hold margin of 6 ps
# keeps the goal of 5 ps of sign-off hold slack with about 1 ps in hand; the
# flow's and sign-off's hold slacks agreed within 0.05 ps on both revisions.
# The port budgets count from sign-off's own reference registers since release
# 1.0.1, which gave the ports 20 ps more in that release; 1 ps more is left for
# the timers' remaining difference at the ports. The setup margin is the plan's
# goal of 20 ps with 5 ps for the loads that the ECO levels add to released nets
# (ECO 1 took 4 ps from fill_valid's clock-gate path).
set eco(setup_margin) 25
set eco(hold_margin) 6
set eco(port_hold_margin) 1
set eco(rounds) 2
# A port stem that is a delay cell gets its buffer back where a branch has less
# setup slack than this.
set eco(stem_setup_floor) 30
set eco(slew_margin) 5
set eco(slew_target) 304

# Slow and fast corners, for the stages from the clock tree on
# The SRAM has one typical view, which both corners read. The platform gives
# one set of wire values, so both corners share it as well.
proc read_corner_libraries {} {
  global platform_dir timing_corners vt_names macro_master
  define_corners {*}[dict keys $timing_corners]
  dict for {name tag} $timing_corners {
    foreach vt $vt_names {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $name $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
      }
    }
    read_liberty -corner $name $platform_dir/lib/NLDM/$macro_master.lib
  }
}

# A stage's database, timed at both corners
proc read_routed_stage {name} {
  global layout_dir sdc_file signal_layers clock_layers
  read_corner_libraries
  read_db $layout_dir/$name.odb
  read_sdc $sdc_file
  set_parasitics
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Design rule repair of every net, those of the test ports too
# Case analysis holds the test ports constant in functional mode, and repair
# then leaves their nets alone; they switch in scan shift, so the case is
# lifted for the repair and the constraints are read again after it.
proc repair_design_all_modes {} {
  global cts sdc_file
  unset_case_analysis [get_ports $cts(test_ports)]
  repair_design
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Hold margin at the data inputs
# A second minimum input delay, earlier than the budget by the margin, makes
# hold repair leave room at the ports for what the flow and sign-off still see
# differently there. It counts from the same reference register as the budget.
#
# An input with a path straight to an output port gets no margin. Both ends of
# such a path refer to the same register, so any difference cancels, and the
# margin would only pad the path and cost its setup (on rd_req_half into
# rd_req_ready).
proc add_port_hold_margin {margin} {
  set core_inputs [get_ports {fill_* rd_req_* tok_*} -filter "direction == input"]
  for {set k 0} {$k < 39} {incr k} {
    lappend core_inputs [get_ports scan_in[$k]]
  }
  set fabric_inputs [get_ports {ahb_* scan_in[39]} -filter "direction == input"]
  foreach {clock inputs} [list clk_core $core_inputs clk_fabric $fabric_inputs] {
    set registered {}
    foreach port $inputs {
      set outputs 0
      foreach end [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $end is_port]} {
          incr outputs
        }
      }
      if {$outputs > 0} {
        puts "port hold margin: [get_full_name $port] reaches an output port and gets none"
      } else {
        lappend registered $port
      }
    }
    set_input_delay {*}$::budget_reference($clock,min) -min -add_delay [expr {-$margin}] $registered
  }
}

# Port input buffers
# Hold repair may size a port's input buffer into a delay cell, which slows
# every branch behind the port, setup-critical ones as well (tok_free_valid into
# fill_ready_q on the final of release 1.0, where 729 port buffers were delay
# cells). The port wires are kept free of hold cells while hold is repaired. The
# router's hold repair sizes the buffers themselves even when they are marked
# dont_touch, so the ECO gives a stem whose branches are short of setup its
# plain buffer back and puts the delay on the loads that need it.
proc port_input_buffers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set found {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
        lappend found $cell
      }
    }
  }
  return $found
}

# Ports left bare by setup repair
# Setup repair may remove a buffer that an input port's net drove, when it was
# not one of buffer_ports's, which passes over an input whose only loads are
# buffers (fill_valid of the final in the second release run of 1.2, whose
# placement buffer the clock tree stage's repair removed). A port whose net
# then meets a cell other than a buffer gets a buffer at its pin again, and an
# output driven by such a cell gets one ahead of the port. Legalization follows
# in each stage that calls this.
proc port_buffer_cell {cell} {
  return [regexp {^(BUF|HB)} [get_property $cell ref_name]]
}

proc bare_ports {} {
  global cts
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $cts(test_ports)} {
      continue
    }
    set direction [get_property $port direction]
    set pins [get_pins -quiet -of_objects [get_nets -of_objects $port] \
                -filter "direction == [expr {$direction eq {input} ? {input} : {output}}]"]
    foreach pin $pins {
      if {![port_buffer_cell [get_cells -of_objects $pin]]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

proc check_port_buffers {label} {
  set bare [bare_ports]
  if {[llength $bare]} {
    error "$label: [llength $bare] ports meet a cell other than a buffer: [lrange $bare 0 9]"
  }
}

proc mend_bare_ports {label} {
  global cts
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set mended 0
  foreach name [bare_ports] {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_x0), $core_x1 - 2.0)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_y0), $core_y1 - 2.0)}]
    set kind [expr {[$bterm getIoType] eq "INPUT" ? "port_input" : "port_output"}]
    insert_buffer -buffer_cell $cts(port_buffer) -net [[$bterm getNet] getName] -location [list $x $y] \
      -buffer_name $kind -net_name $kind
    puts "$label: port buffer put back at $name, which the repair had left bare"
    incr mended
  }
  puts "$label: $mended ports left bare by the repair got a buffer at the pin"
  return $mended
}

proc repair_hold {args} {
  set buffers [port_input_buffers]
  set nets [get_nets -of_objects [get_pins -of_objects $buffers -filter "direction == input"]]
  set_dont_touch $buffers
  set_dont_touch $nets
  repair_timing -hold {*}$args
  unset_dont_touch $nets
  unset_dont_touch $buffers
}

# Delay-cell stems with a branch under the setup floor, as {cell slack}
proc delay_stems_under {floor} {
  set found {}
  foreach cell [port_input_buffers] {
    if {![string match HB* [get_property $cell ref_name]]} {
      continue
    }
    set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    if {$slack ne "" && $slack < $floor} {
      lappend found [list $cell $slack]
    }
  }
  return $found
}

proc mend_delay_stems {floor} {
  global cts eco
  set stems [delay_stems_under $floor]
  foreach entry $stems {
    lassign $entry cell slack
    set delay_cell [get_property $cell ref_name]
    set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    replace_cell $cell $cts(port_buffer)
    set loads {}
    foreach pin [get_pins -of_objects $output_net -filter "direction == input"] {
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold < $eco(hold_margin)} {
        lappend loads $pin
      }
    }
    if {[llength $loads]} {
      insert_buffer -buffer_cell $delay_cell -load_pins $loads -buffer_name stem_hold -net_name stem_hold
    }
    puts [format "delay stem %s (%.1f ps of setup): plain buffer again, %s on %d of its loads" \
            [get_full_name $cell] $slack $delay_cell [llength $loads]]
  }
  return [llength $stems]
}

proc report_port_buffers {label} {
  global eco
  set delay_cells 0
  set buffers [port_input_buffers]
  foreach cell $buffers {
    if {[string match HB* [get_property $cell ref_name]]} {
      incr delay_cells
    }
  }
  puts "$label: [llength $buffers] port input buffers, $delay_cells of them delay cells,\
    [llength [delay_stems_under $eco(stem_setup_floor)]] with a branch under $eco(stem_setup_floor) ps of setup"
}

# Extraction of a stage's routed DEF into its SPEF, by OpenROAD's extractor in a
# session of its own (flow/extract.tcl says why); a failure stops the stage.
set flow_dir [file dirname [file normalize [info script]]]
proc extract_wires {name} {
  global layout_dir flow_dir
  exec env EXTRACT_DEF=$layout_dir/$name.def EXTRACT_SPEF=$layout_dir/$name.spef \
    openroad -no_splash -exit -threads 1 $flow_dir/extract.tcl >& $layout_dir/${name}_extract.log
  puts "extracted $name: [lindex [split [string trim [exec tail -1 $layout_dir/${name}_extract.log]] \n] end]"
}

# Budget reference registers
# Sign-off picks the register of each port budget in a session of one corner,
# and so takes at each corner the register nearest that corner's mean clock
# arrival. Each corner's pick is made here the same way, in an OpenROAD session
# of its own (flow/references.tcl), and the constraints then count -max budgets
# from the slow corner's register and -min budgets from the fast corner's.
proc pick_port_references {database spef corners name} {
  global layout_dir flow_dir
  set jobs {}
  foreach tag $corners {
    lappend jobs [format {env -u LAYOUT_HOOKS CORNER=%s REFERENCE_STAGE=%s REFERENCE_SPEF=%s REFERENCE_OUT=%s \
      openroad -no_splash -exit -threads 1 %s > %s 2>&1 &
      pids="$pids $!"} $tag $database $spef $layout_dir/${name}_references_$tag.tcl \
      $flow_dir/references.tcl $layout_dir/${name}_references_$tag.log]
  }
  set script "pids=\"\"\n[join $jobs \n]\nstatus=0\nfor pid in \$pids; do wait \$pid || status=1; done\nexit \$status"
  if {[catch {exec sh -c $script} message]} {
    error "reference registers of $name: a session failed, see $layout_dir/${name}_references_*.log ($message)"
  }
  set handle [open $layout_dir/${name}_references.tcl w]
  foreach tag $corners {
    set part [open $layout_dir/${name}_references_$tag.tcl]
    puts -nonewline $handle [read $part]
    close $part
  }
  close $handle
}

# The picks of a stage, for the constraints that are read next
proc use_port_references {name} {
  global layout_dir timing_corners
  source $layout_dir/${name}_references.tcl
  set slow [dict get $timing_corners slow]
  set fast [dict get $timing_corners fast]
  foreach clock {clk_core clk_fabric} {
    set ::port_reference_pins($clock,max) $port_reference($clock,$slow)
    set ::port_reference_pins($clock,min) $port_reference($clock,$fast)
  }
}

# Each reference register with its clock arrival at both corners
proc report_port_references {label} {
  foreach clock {clk_core clk_fabric} {
    foreach side {max min} {
      set pin [get_pins $::port_reference_pins($clock,$side)]
      lassign [clock_arrival $pin] fast_early slow_late
      puts [format "%s reference %s -%s: %s, slow late %.2f ps, fast early %.2f ps" $label $clock $side \
              [get_full_name $pin] $slow_late $fast_early]
    }
  }
}

# Extracted wires for both corners; the platform has one set of rules
proc read_extracted {spef} {
  global timing_corners
  foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $spef
  }
}

# Clock reports
proc report_text {args} {
  with_output_to_variable text $args
  return $text
}

# Arrival of the rising clock edge at a pin: the late value at the slow corner
# and the early value at the fast one.
proc clock_arrival {pin} {
  set result {}
  foreach {corner kind} {fast early slow late} {
    set text [report_text report_arrival -scene $corner $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      return {}
    }
    lappend result [set $kind]
  }
  return $result
}

# Registers that drive each bank's macro inputs, as {bank {macro clock pins} {register clock pins}}
proc bank_input_registers {} {
  global floorplan macro_master
  set found [dict create]
  set registers [dict create]
  foreach macro [get_cells -filter "ref_name == $macro_master"] {
    regexp $floorplan(bank_regexp) [get_full_name $macro] -> bank
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    dict lappend found $bank [get_pins -of_objects $macro -filter "is_clock == 1"]
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
      if {[get_property $cell is_macro] || ![get_property $cell is_sequential]} {
        continue
      }
      foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        dict set registers $bank $pin 1
      }
    }
  }
  set result {}
  foreach bank [lsort -integer [dict keys $found]] {
    lappend result [list $bank [dict get $found $bank] [dict keys [dict get $registers $bank]]]
  }
  return $result
}

# Spread of clock arrival between each bank's macros and the registers that feed them
proc report_bank_skew {banks report} {
  set stream [open $report w]
  puts $stream [format "%-5s %9s %9s %9s %9s %9s %9s" bank registers \
                  macro_late reg_late_min reg_late_max skew_late skew_early]
  set worst 0.0
  foreach entry $banks {
    lassign $entry bank macro_pins register_pins
    set early {}
    set late {}
    set macro_late {}
    set macro_early {}
    foreach pin $macro_pins {
      lassign [clock_arrival $pin] e l
      lappend macro_early $e
      lappend macro_late $l
    }
    foreach pin $register_pins {
      lassign [clock_arrival $pin] e l
      if {$e ne ""} {
        lappend early $e
        lappend late $l
      }
    }
    set all_late [concat $late $macro_late]
    set all_early [concat $early $macro_early]
    set skew_late [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]
    set skew_early [expr {[tcl::mathfunc::max {*}$all_early] - [tcl::mathfunc::min {*}$all_early]}]
    set worst [expr {max($worst, $skew_late, $skew_early)}]
    puts $stream [format "%-5s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $bank [llength $register_pins] \
                    [tcl::mathfunc::max {*}$macro_late] [tcl::mathfunc::min {*}$late] \
                    [tcl::mathfunc::max {*}$late] $skew_late $skew_early]
  }
  close $stream
  global cts
  puts [format "bank local skew: worst %.1f ps over macros and their input registers, goal %.1f ps (%s)" \
          $worst $cts(local_skew_goal) $report]
}

# Skew and latency of each clock, and the spread of arrival over every clock pin
proc report_clock_tree {label name} {
  global layout_dir
  file mkdir $layout_dir/reports
  set report $layout_dir/reports/${name}_clocks.rpt
  set stream [open $report w]
  puts $stream [report_text report_clock_skew -setup]
  puts $stream [report_text report_clock_skew -hold]
  puts $stream [report_text report_clock_latency]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
      lassign [clock_arrival $pin] e l
      if {$e ne ""} {
        lappend early $e
        lappend late $l
      }
    }
    set line [format "%s %s: %d clock pins, arrival slow %.1f to %.1f (spread %.1f ps), fast %.1f to %.1f (spread %.1f ps)" \
                $label $clock_name [llength $late] \
                [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
                [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
                [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
    puts $line
    puts $stream $line
  }
  close $stream
}

# Worst slack over both corners, max for setup or min for hold
proc worst_slack {delay} {
  set text [report_text report_worst_slack -$delay]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

# Pins over their slew, capacitance or fanout limit
proc limit_violations {} {
  set text [report_text report_check_types -max_slew -max_capacitance -max_fanout -violators]
  return [regexp -all -line {\(VIOLATED\)} $text]
}

# Setup and hold by corner, the worst paths and the design rule checks
proc report_stage_timing {name} {
  global layout_dir timing_corners
  set report_dir $layout_dir/reports
  foreach corner [dict keys $timing_corners] {
    foreach delay {max min} {
      set text [report_text report_checks -corner $corner -path_delay $delay \
                  -group_path_count 1 -format end]
      set slack [worst_slack_in $text]
      puts [format "%s %s %s: worst slack %s ps" $name $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  puts "$name setup: [string trim [report_text report_worst_slack -max]],\
    [string trim [report_text report_tns -max]]"
  puts "$name hold: [string trim [report_text report_worst_slack -min]],\
    [string trim [report_text report_tns -min]]"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    > $report_dir/${name}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    > $report_dir/${name}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_drv.rpt
}

proc worst_slack_in {text} {
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack] ||
        [regexp {^\S+\s+\S+\s+\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Violations in a report of the router's checker
proc drc_count {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "router report $report holds text but no violation that could be read"
  }
  return $count
}
