# helpers for the tile's hand-built top of the clock tree (flow/sdm_tile/cts.tcl)

proc center_of {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {double($x + [$master getWidth] / 2) / $dbu}] [expr {double($y + [$master getHeight] / 2) / $dbu}]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the instance that insert_buffer made last under a name prefix
proc last_inst {prefix} {
  return [[ord::get_db_block] findInst [get_full_name [lindex [get_cells ${prefix}*] end]]]
}

# k-means on {item x y}, started from the points spread along x;
# returns {center items} for each group that is not empty
proc location_groups {points count} {
  set sorted [lsort -real -index 1 $points]
  set centers {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centers [lrange [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]] 1 2]
  }
  for {set pass 0} {$pass < 40} {incr pass} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point item x y
      set best 0
      set best_distance 1e9
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centers $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set group [lindex $members $best]
      lappend group $point
      lset members $best $group
    }
    set centers {}
    foreach group $members {
      if {![llength $group]} {
        lappend centers {-1000 -1000}
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      lappend centers [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  set result {}
  foreach center $centers group $members {
    if {[llength $group]} { lappend result [list $center [lmap point $group {lindex $point 0}]] }
  }
  return $result
}
