# Released cells kept as they are in the stages after ECO 1
#
# The final with ECO 1 runs the released ECO repair and final stages
# unchanged. backend.tcl sources this file as its hook file; it sources the
# router's own hooks (ECO1_ROUTER_HOOKS) first, then wraps four commands so that
# the cells of the released database (KEEP_CELLS, one name a line) stay as
# released:
# - read_db marks them dont_touch, so repair adds cells and sizes only new ones;
# - unset_dont_touch marks them again, since the hold repair wrapper clears the
#   mark of the port buffers after each round;
# - replace_cell leaves a kept cell as it is (the ECO stage's delay stem mend
#   would give a released port buffer another master);
# - detailed_placement puts back any of them that a repair shifted, locks them,
#   so only added cells move, and fails if one moved all the same. The setup
#   repair legalizes the buffers that it inserts by shifting their neighbours,
#   dont_touch or not: in the release run of 9b54469 it shifted one released
#   cell of the final with ECO 1 by two sites, which the frozen check failed.
if {[info exists ::env(ECO1_ROUTER_HOOKS)] && $::env(ECO1_ROUTER_HOOKS) ne ""} {
  source $::env(ECO1_ROUTER_HOOKS)
}

proc eco1_kept_cells {} {
  if {![info exists ::eco1_kept]} {
    set block [ord::get_db_block]
    set ::eco1_kept {}
    set ::eco1_kept_places [dict create]
    set handle [open $::env(KEEP_CELLS)]
    foreach line [split [read $handle] \n] {
      set name [string trim $line]
      if {$name eq "" || [string match #* $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "kept cell $name is not in the database"
      }
      lappend ::eco1_kept $inst
      dict set ::eco1_kept_places [$inst getName] [$inst getLocation]
    }
    close $handle
    puts "eco1 hooks: [llength $::eco1_kept] released cells kept as they are"
  }
  return $::eco1_kept
}

proc eco1_mark_kept {} {
  foreach inst [eco1_kept_cells] {
    $inst setDoNotTouch 1
  }
}

rename read_db eco1_released_read_db
proc read_db {args} {
  eco1_released_read_db {*}$args
  eco1_mark_kept
}

rename unset_dont_touch eco1_released_unset_dont_touch
proc unset_dont_touch {args} {
  eco1_released_unset_dont_touch {*}$args
  eco1_mark_kept
}

rename replace_cell eco1_released_replace_cell
proc replace_cell {cell master} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [$inst isDoNotTouch]} {
    puts "eco1 hooks: [get_full_name $cell] is a released cell and keeps its master"
    return
  }
  eco1_released_replace_cell $cell $master
}

rename detailed_placement eco1_released_detailed_placement
proc detailed_placement {args} {
  set locked {}
  set restored 0
  foreach inst [eco1_kept_cells] {
    set place [dict get $::eco1_kept_places [$inst getName]]
    if {$place ne [$inst getLocation]} {
      $inst setLocation {*}$place
      incr restored
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  eco1_released_detailed_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$restored > 0} {
    puts "eco1 hooks: $restored released cells shifted by repair put back before legalization"
  }
  set moved 0
  foreach inst [eco1_kept_cells] {
    if {[dict get $::eco1_kept_places [$inst getName]] ne [$inst getLocation]} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco1 hooks: legalization moved $moved released cells"
  }
}
