# the stock insertion drops row segments under its minimum width, such as the
# east strip, so it runs with no minimum and every segment is checked here
set tap_reach 25.0
set tap_master [[ord::get_db] findMaster [asap7_cell TAPCELL]]
set tap_width [$tap_master getWidth]
set reach [expr {round($tap_reach * $dbu)}]
set site_width [expr {round($asap7_site_width * $dbu)}]

set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_y [$box yMin]
  set covered {}
  if {[dict exists $taps_by_row $row_y]} {
    foreach x [dict get $taps_by_row $row_y] {
      if {$x >= $row_left && $x < $row_right} { lappend covered $x }
    }
  }
  set covered [lsort -integer $covered]
  set position $row_left
  while {$position < $row_right} {
    set next_tap ""
    foreach x $covered {
      if {$x + $tap_width + $reach >= $position && $x - $reach <= $position} { set next_tap $x; break }
    }
    if {$next_tap ne ""} {
      set position [expr {$next_tap + $tap_width + $reach + 1}]
      continue
    }
    set x [expr {min($position + $reach, $row_right - $tap_width)}]
    set x [expr {$row_left + (($x - $row_left) / $site_width) * $site_width}]
    set tap [odb::dbInst_create $block $tap_master "tap_segment_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $row_y
    $tap setPlacementStatus LOCKED
    lappend covered $x
    set covered [lsort -integer $covered]
    incr added
  }
}
puts "taps: $added added on short row segments"
