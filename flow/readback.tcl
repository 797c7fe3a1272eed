# Port timing of the hand-off views read back by a one-instance top, and of the routed block itself
source [file join [file dirname [info script]] config.tcl]
set side $::env(SIDE)
set corner $::env(CORNER)
set readback_dir $::env(READBACK_DIR)
file mkdir $readback_dir

# Worst setup and hold slack at each signal port, in ps; clock sources are marked as such
proc write_port_slacks {file_name} {
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[get_full_name [get_property $clock sources]]
  }
  set handle [open $file_name w]
  puts $handle "# port direction setup hold"
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[get_full_name $port] in $sources} {
      set direction clock
    }
    puts $handle [format "%s %s %s %s" [get_full_name $port] $direction \
                    [get_property $port slack_max] [get_property $port slack_min]]
  }
  close $handle
}

# Standard cells of the corner
foreach name $vt_names {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $name $corner]
  }
}
# The environment derates the SRAM by its library cell, so the top reads its Liberty too.
read_liberty $platform_dir/lib/NLDM/$macro_master.lib

switch $side {
  block {
    read_db $::env(LAYOUT_DIR)/final.odb
    read_spef $::env(LAYOUT_DIR)/final.spef

    # Reference registers
    # The port budgets count from the register that sign-off picks at this
    # corner, which the final stage picked the same way (flow/references.tcl),
    # early for one side of a check and late for the other.
    source $::env(LAYOUT_DIR)/final_references.tcl
    foreach clock {clk_core clk_fabric} {
      foreach budget_side {max min} {
        set ::port_reference_pins($clock,$budget_side) $port_reference($clock,$corner)
      }
    }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]

    set handle [open $readback_dir/reference_$corner.tcl w]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set words $::budget_reference($name,max)
      if {[llength $words] != 4} {
        error "no reference register for $name"
      }
      set pin [lindex $words 3]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      puts $handle "# [get_full_name $pin]"
      puts $handle "set reference($name) {$early $late}"
      puts "reference $name [get_full_name $pin] early $early late $late"
    }
    close $handle

    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    write_port_slacks $readback_dir/block_$corner.txt

    # A register outside the block shares no clock path with the block's
    # reference register, so the port slacks are also taken without that credit.
    sta::set_crpr_enabled 0
    write_port_slacks $readback_dir/block_${corner}_no_crpr.txt
  }
  top {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIB)

    # Wrapper
    # Every signal pin of the abstract becomes a top port of the same name and
    # direction, with buses kept whole as the timing view has them.
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL"} {
      error "the abstract holds no $design_top"
    }
    set ranges {}
    set directions {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$mterm getName]
      if {![regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
        set bit ""
      }
      dict lappend ranges $name $bit
      dict set directions $name [string tolower [$mterm getIoType]]
    }
    set declarations {}
    set connections {}
    dict for {name bits} $ranges {
      set width ""
      if {[lindex $bits 0] ne ""} {
        set width "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
      }
      lappend declarations "  [dict get $directions $name] $width$name;"
      lappend connections "    .$name\($name\)"
    }
    set top ${design_top}_readback
    set handle [open $readback_dir/$top.v w]
    puts $handle "// Written by flow/readback.tcl from the abstract of $design_top"
    puts $handle "module $top ([join [dict keys $ranges] {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $design_top u_block (\n[join $connections ",\n"]\n  );"
    puts $handle "endmodule"
    close $handle
    read_verilog $readback_dir/$top.v
    link_design $top

    # Every pin of the instance must find its port in the timing view.
    set missing {}
    foreach pin [get_pins u_block/*] {
      if {[sta::Pin_liberty_port $pin] eq "NULL"} {
        lappend missing [get_full_name $pin]
      }
    }
    if {[llength $missing]} {
      error "the timing view lacks [llength $missing] pins of the abstract: [lrange $missing 0 9]"
    }
    puts "readback: [llength [get_ports *]] ports, [llength [get_pins u_block/*]] pins of $design_top"

    # Port budgets
    # The block's budgets count from its reference register, which sits behind
    # the block's own clock tree. Here the clock meets the block's pin with no
    # tree, so each input and output delay is moved by that register's arrival
    # in the block's run: late for the latest data and the hold edge, early for
    # the earliest data and the setup edge.
    source $readback_dir/reference_$corner.tcl
    rename set_input_delay set_input_delay_unmoved
    rename set_output_delay set_output_delay_unmoved
    proc moved_delay {direction words} {
      set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
      if {![info exists ::reference($clock)] || ("-max" ni $words && "-min" ni $words)} {
        error "set_${direction}_delay $words: no reference for the clock, or no -max or -min"
      }
      lassign $::reference($clock) early late
      switch $direction,[expr {"-max" in $words ? "max" : "min"}] {
        input,max {set shift $late}
        input,min {set shift $early}
        output,max {set shift [expr {-$early}]}
        output,min {set shift [expr {-$late}]}
      }
      set at [lsearch -regexp $words {^-?[0-9.]+$}]
      lset words $at [expr {[lindex $words $at] + $shift}]
      return $words
    }
    proc set_input_delay {args} {
      set_input_delay_unmoved {*}[moved_delay input $args]
    }
    proc set_output_delay {args} {
      set_output_delay_unmoved {*}[moved_delay output $args]
    }
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]

    set report_dir $readback_dir/reports
    file mkdir $report_dir
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
      > $report_dir/top_${corner}_check_setup.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 2 \
      > $report_dir/top_${corner}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2 \
      > $report_dir/top_${corner}_hold.rpt
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    write_port_slacks $readback_dir/top_$corner.txt
  }
}
