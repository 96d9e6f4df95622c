# buffered trees in the west strip, shared by the clock trunk and the control broadcast

set tree_block [ord::get_db_block]
set tree_dbu [$tree_block getDbUnitsPerMicron]
set tree_count 0

proc tree_center {box} {
  global tree_dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $tree_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $tree_dbu}]]
}

# one buffer centred at x on the row at y (moved by rows rows), driven by net; returns its output net.
# a repeater can fall where a node of the same tree sits, so a taken spot moves it two rows up
proc tree_stage {tree net x y} {
  global tree_block tree_dbu tree_count tree_taken
  set master [dict get $tree master]
  set prefix [dict get $tree prefix]
  set core [$tree_block getCoreArea]
  set core_y [expr {[$core yMin] / double($tree_dbu)}]
  set last_row [expr {int(floor(([$core yMax] - [$core yMin]) / double($tree_dbu) / 0.27)) - 1}]
  set row [expr {int(floor(($y - $core_y) / 0.27)) + [dict get $tree rows]}]
  # a stage asked for below the first row, as the trunk's first at the clock port, stays in the rows
  set row [expr {min(max($row, 0), $last_row)}]
  set left [expr {$x - [$master getWidth] / 2.0 / $tree_dbu}]
  set left [expr {floor($left / 0.054) * 0.054}]
  while {[dict exists $tree_taken $row,$left]} {
    incr row 2
  }
  dict set tree_taken $row,$left 1
  set buffer [odb::dbInst_create $tree_block $master "${prefix}_$tree_count"]
  $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $buffer setLocation [expr {round($left * $tree_dbu)}] [expr {round(($core_y + $row * 0.27) * $tree_dbu)}]
  $buffer setPlacementStatus FIRM
  [$buffer findITerm A] connect $net
  # the net takes a name apart from its buffer, so that SPEF node names stay unambiguous
  set out [odb::dbNet_create $tree_block "${prefix}_net_$tree_count"]
  $out setSigType [$net getSigType]
  [$buffer findITerm Y] connect $out
  incr tree_count
  set ::tree_last [$buffer getName]
  dict set ::tree_buffers $prefix [expr {[dict exists $::tree_buffers $prefix] ? [dict get $::tree_buffers $prefix] + 1 : 1}]
  return $out
}

# vertical run up or down the strip with repeaters no further apart than the tree's spacing
proc tree_run {tree net from_y to_y} {
  set spacing [dict get $tree spacing]
  set length [expr {abs($to_y - $from_y)}]
  set stages [expr {int(ceil($length / $spacing - 1e-6)) - 1}]
  for {set k 1} {$k <= $stages} {incr k} {
    set y [expr {$from_y + ($to_y - $from_y) * $k / ($stages + 1.0)}]
    set net [tree_stage $tree $net [dict get $tree x] $y]
  }
  return $net
}

# node buffer midway between the two halves of the sinks, each half below it in turn;
# sinks is a list of {y iterm} sorted south to north
proc tree_split {tree net from_y sinks} {
  if {[llength $sinks] == 1} {
    [lindex $sinks 0 1] connect $net
    return
  }
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set y [expr {([lindex $low end 0] + [lindex $high 0 0]) / 2}]
  set net [tree_run $tree $net $from_y $y]
  set net [tree_stage $tree $net [dict get $tree x] $y]
  tree_split $tree $net $y $low
  tree_split $tree $net $y $high
}

# repeaters up the strip from from_y, each sink joining the stretch that passes it;
# sinks is a list of {y iterm} sorted south to north
proc tree_spine {tree net from_y sinks} {
  set spacing [dict get $tree spacing]
  set y $from_y
  foreach sink $sinks {
    lassign $sink sink_y iterm
    while {$sink_y - $y > $spacing} {
      set y [expr {$y + $spacing}]
      set net [tree_stage $tree $net [dict get $tree x] $y]
    }
    $iterm connect $net
  }
}

set tree_buffers {}
set tree_taken {}
