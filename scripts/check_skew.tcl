# Spread of the clk_core arrival over every flop and SRAM clock pin of a routed
# layout, at one corner and mode (SKEW_CORNER, SKEW_SDC), with its parasitics.
# The spread is the physical one, so the OCV derates are taken off first.
source flow/common.tcl
set_thread_count 4

set corner $::env(SKEW_CORNER)
set limit_ps $::env(SKEW_LIMIT_PS)
read_physical_libraries
foreach name $vt_names {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $name $corner]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_db $layout_dir/final.odb
read_sdc $sdc_file
set_parasitics
read_spef $layout_dir/final.spef
set_propagated_clock [all_clocks]
unset_timing_derate

# Clock pins of flops and SRAMs on clk_core
set latest ""
set earliest ""
set count 0
set spares 0
foreach pin [get_pins -hierarchical */*] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  if {[lsearch -exact [get_property $pin clocks] clk_core] < 0 && \
      [lsearch -exact [get_full_name [get_property $pin clocks]] clk_core] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  incr count
  if {[string match spare_* [get_full_name $pin]]} {
    incr spares
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
if {$count == 0} {
  error "no clk_core clock pins found"
}
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "skew %s %s: %d pins (%d of spare flops), earliest %.1f ps at %s, latest %.1f ps at %s, spread %.1f ps (limit %.1f)" \
        $corner [file rootname [file tail $sdc_file]] $count $spares [lindex $earliest 0] [lindex $earliest 1] \
        [lindex $latest 0] [lindex $latest 1] $spread $limit_ps]
if {$spread > $limit_ps} {
  puts "FAIL skew $corner"
  exit 1
}
puts "PASS skew $corner"
