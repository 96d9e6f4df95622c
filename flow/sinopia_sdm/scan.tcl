# the control section's scan flops form the head of each chain: scan_in[k] feeds band k of
# the control's flops, whose last flop feeds tile 0's scan_in[k]
proc control_scan_stitch {chains strip_height tile} {
  set lengths {}
  set k 0
  foreach band [scan_bands $chains $strip_height] {
    set tile_pin [$tile findITerm "scan_in\[$k\]"]
    set net [$tile_pin getNet]
    $tile_pin disconnect
    $tile_pin connect [scan_link $band $net]
    lappend lengths [llength $band]
    incr k
  }
  return $lengths
}
