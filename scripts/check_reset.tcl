# Reset assertion through the synchronizers' clear arcs to every flop, clock gate and output, at one corner
source flow/common.tcl
set_thread_count 4

set corner $::env(RESET_CORNER)
set clear_arcs [expr {[info exists ::env(RESET_CLEAR_ARCS)] ? $::env(RESET_CLEAR_ARCS) : 1}]
set bound_scale [expr {[info exists ::env(RESET_BOUND_SCALE)] ? $::env(RESET_BOUND_SCALE) : ""}]
set resets {rst_core_n clk_core 2 rst_fabric_n clk_fabric 1}
set gated_outputs {
  fill_ready rst_core_n rd_req_ready rst_core_n rd_rsp_valid rst_core_n tok_full_valid rst_core_n
  tok_free_ready rst_core_n ahb_hreadyout rst_fabric_n
}

# Routed layout at one corner
# Only this corner's libraries are read, since with several corners loaded the
# fast corner is timed with slow delays.
read_libraries
read_db $layout_dir/final.odb
set_parasitics
read_spef $layout_dir/final.spef

# Drivers without extracted wires
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set listed 0
set told 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
    incr told $count
    incr listed
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
if {$listed != 2 || [dict size $unannotated] != $told} {
  error "unreadable parasitic annotation report:\n$annotation"
}

# Reference registers of this corner, as the hand-off views take them
source $layout_dir/final_references.tcl
foreach clock {clk_core clk_fabric} {
  if {![info exists port_reference($clock,$corner)]} {
    error "no reference register for $clock at $corner in $layout_dir/final_references.tcl"
  }
  set ::port_reference_pins($clock,max) $port_reference($clock,$corner)
  set ::port_reference_pins($clock,min) $port_reference($clock,$corner)
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Tighter bounds for the self-test, as fractions of the specified ones
if {$bound_scale ne ""} {
  foreach {port clock periods} $resets {
    set bound [expr {$bound_scale * $periods * [get_property [get_clocks $clock] period]}]
    set_max_delay $bound -ignore_clock_latency -from [get_ports $port]
    puts [format "bound of %s scaled by %s to %.1f ps" $port $bound_scale $bound]
  }
}

# Endpoint kinds
set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
if {[dict size $async_pins] == 0 || [dict size $data_pins] == 0} {
  error "no register pins found"
}

proc endpoint_kind {pin} {
  global async_pins data_pins
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return output
  }
  if {[dict exists $async_pins $name]} {
    return synchronizer
  }
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return gate_enable
  }
  if {[dict exists $data_pins $name]} {
    return flop_data
  }
  return other
}

# Where the time of a path goes: up to the synchronizer's clear pin, through
# the clear arc, then in buffers and inverters, logic cells and wires. The
# unextracted drivers on the path are listed too.
proc path_summary {path_end} {
  global async_pins unannotated
  set points [get_property $path_end points]
  set names [lmap point $points {get_full_name [get_property $point pin]}]
  set missing {}
  foreach name $names {
    if {[dict exists $unannotated $name]} {
      lappend missing $name
    }
  }
  set clear_at -1
  for {set k 0} {$k < [llength $names] - 1} {incr k} {
    if {[dict exists $async_pins [lindex $names $k]]} {
      set clear_at $k
      break
    }
  }
  if {$clear_at < 0} {
    return [list "" $missing]
  }
  set to_sync [get_property [lindex $points $clear_at] arrival]
  set last [get_property [lindex $points $clear_at+1] arrival]
  set clear [expr {$last - $to_sync}]
  set buffers 0.0
  set logic 0.0
  set wires 0.0
  foreach point [lrange $points $clear_at+2 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $last}]
    set last $arrival
    if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
      set wires [expr {$wires + $step}]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set buffers [expr {$buffers + $step}]
    } else {
      set logic [expr {$logic + $step}]
    }
  }
  set split [format "port to synchronizer %.1f ps, clear arc %.1f ps, buffers and inverters %.1f ps,\
                     logic %.1f ps, wires %.1f ps" $to_sync $clear $buffers $logic $wires]
  return [list $split $missing]
}

# Worst path to each endpoint of a reset port, as {slack arrival required
# endpoint kind split unannotated}. The timer frees its path objects at the
# next search, so nothing of them is kept.
proc reset_endpoints {port} {
  set found {}
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
      error "unreadable timing at [get_full_name $pin] from $port: slack $slack, arrival $arrival"
    }
    lappend found [list $slack $arrival [expr {$arrival + $slack}] [get_full_name $pin] [endpoint_kind $pin] \
                     {*}[path_summary $path_end]]
  }
  return [lsort -real -index 0 $found]
}

proc kind_counts {endpoints} {
  set counts {flop_data 0 gate_enable 0 output 0 synchronizer 0 other 0}
  foreach endpoint $endpoints {
    dict incr counts [lindex $endpoint 4]
  }
  return [format "%d flop data pins, %d clock-gate enables, %d outputs, %d synchronizer pins, %d other" \
            {*}[dict values $counts]]
}

proc reached {endpoints name} {
  foreach endpoint $endpoints {
    if {[lindex $endpoint 3] eq $name} {
      return $endpoint
    }
  }
  return ""
}

# Without the clear arcs, for the record
set ::sta_preset_clear_arcs_enabled 0
foreach {port clock periods} $resets {
  set endpoints [reset_endpoints $port]
  set outputs {}
  foreach {output source} $gated_outputs {
    if {$source eq $port && [reached $endpoints $output] ne ""} {
      lappend outputs $output
    }
  }
  set worst [expr {[llength $endpoints] ? [format "%.1f ps" [lindex $endpoints 0 0]] : "none"}]
  puts [format "reset %s %s without clear arcs: worst slack %s, %d endpoints (%s), named outputs reached: %s" \
          $corner $port $worst [llength $endpoints] [kind_counts $endpoints] [expr {$outputs eq "" ? "none" : $outputs}]]
  foreach endpoint $endpoints {
    puts [format "  %s %s slack %.1f ps" [lindex $endpoint 4] [lindex $endpoint 3] [lindex $endpoint 0]]
  }
}

# With the clear arcs
if {$clear_arcs} {
  set ::sta_preset_clear_arcs_enabled 1
} else {
  puts "clear arcs left off"
}
set failures 0
foreach {port clock periods} $resets {
  report_checks -from [get_ports $port] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 1
  report_checks -from [get_ports $port] -path_delay max -format full -fields {input_pins fanout cap slew} -digits 1

  set endpoints [reset_endpoints $port]
  set found($port) $endpoints
  if {[llength $endpoints] == 0} {
    puts "FAIL reset $corner $port: no path found"
    incr failures
    continue
  }
  lassign [lindex $endpoints 0] slack arrival required name kind split
  puts [format "reset %s %s: worst slack %.1f ps at %s, %d endpoints (%s)" \
          $corner $port $slack $name [llength $endpoints] [kind_counts $endpoints]]
  puts [format "reset %s %s worst path: %s, arrival %.1f ps, required %.1f ps" \
          $corner $port [expr {$split eq "" ? "not through a synchronizer's clear arc" : $split}] $arrival $required]

  set negative 0
  set missing {}
  foreach endpoint $endpoints {
    if {[lindex $endpoint 0] < 0} {
      incr negative
    }
    lappend missing {*}[lindex $endpoint 6]
  }
  set missing [lsort -unique $missing]
  if {[llength $missing] > 0} {
    puts "FAIL reset $corner $port: drivers without parasitics on its paths: [lrange $missing 0 9]"
    incr failures
  }
  if {$negative > 0} {
    puts [format "FAIL reset %s %s: %d endpoints with negative slack, worst %.1f ps at %s" \
            $corner $port $negative $slack $name]
    incr failures
  }
}

# Named outputs
foreach {output port} $gated_outputs {
  set endpoint [reached $found($port) $output]
  if {$endpoint eq ""} {
    puts "FAIL reset $corner $output: not reached from $port"
    incr failures
    continue
  }
  lassign $endpoint slack arrival required name kind split
  puts [format "output %s %s from %s: slack %.1f ps, arrival %.1f ps, required %.1f ps, %s" $corner $output $port \
          $slack $arrival $required [expr {$split eq "" ? "not through a synchronizer's clear arc" : $split}]]
  if {$split eq ""} {
    puts "FAIL reset $corner $output: worst path from $port does not pass a synchronizer"
    incr failures
  }
  if {$slack < 0} {
    puts [format "FAIL reset %s %s: slack %.1f ps" $corner $output $slack]
    incr failures
  }
  report_checks -from [get_ports $port] -to [get_ports $output] -path_delay max -format full \
    -fields {input_pins fanout cap slew} -digits 1
}

if {$failures > 0} {
  puts "FAIL reset $corner: $failures misses"
  exit 1
}
puts "PASS reset $corner"
