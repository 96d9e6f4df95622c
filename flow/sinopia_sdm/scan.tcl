# the control section's scan flops form the head of each chain: scan_in[k]
# feeds band k of the control's flops, whose last flop feeds tile 0's scan_in[k];
# bands run west to east, each in strips of alternating direction as in the tile
proc control_scan_stitch {chains strip_height tile} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [expr {round($strip_height * $dbu)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [inst_center $inst] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set lengths {}
  set first 0
  for {set k 0} {$k < $chains} {incr k} {
    set last [expr {($k + 1) * $count / $chains - 1}]
    set band {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      set row [expr {$y / $strip}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend band [list $row $key $inst]
    }
    set band [lsort -integer -index 0 [lsort -integer -index 1 $band]]
    set tile_pin [$tile findITerm "scan_in\[$k\]"]
    set net [$tile_pin getNet]
    $tile_pin disconnect
    foreach entry $band {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $net
      }
    }
    $tile_pin connect $net
    lappend lengths [llength $band]
    set first [expr {$last + 1}]
  }
  return $lengths
}
