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

# the builder's root buffer of a subtree is taken out below a gate of the master given or a driver
# of the name pattern given, where it drives at most max_loads, so that the driver drives the first
# level itself; returns how many were taken out
proc remove_subtree_roots {nets gate_master {root_pattern ""} {max_loads 1000000}} {
  set removed 0
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ne $gate_master && ($root_pattern eq "" || ![string match $root_pattern [$driver getName]])} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$buffer getName]]} continue
    if {[llength [[[$buffer findITerm Y] getNet] getITerms]] - 1 > $max_loads} continue
    set output [$buffer findITerm Y]
    set upper [sta::find_net [$net getName]]
    set lower [sta::find_net [[$output getNet] getName]]
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      set pin [sta_pin $iterm]
      disconnect_pin $lower $pin
      connect_pin $upper $pin
    }
    delete_instance [sta::find_instance [$buffer getName]]
    delete_net $lower
    incr removed
  }
  return $removed
}

# a gate of at least the given number of flops becomes the large gate; returns how many did
proc resize_large_gates {gates master flops} {
  set resized 0
  foreach inst $gates {
    if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1 >= $flops} {
      replace_cell [sta::find_instance [$inst getName]] $master
      incr resized
    }
  }
  return $resized
}
