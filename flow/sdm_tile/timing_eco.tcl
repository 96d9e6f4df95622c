source flow/lib/stage.tcl
source flow/sdm_tile/setup.tcl
source flow/lib/route.tcl

# timing ECO on the routed, port-buffered tile: setup and hold repaired on extracted wires
# (the same extraction rules as the hand-off SPEF), then only the changed nets routed again
open_stage eco
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set report $build_dir/timing_eco.rpt
file delete $report

# margins: flat timing across the hierarchy read hold inside a tile a few ps worse than the tile alone
set setup_margin 5
set hold_margin 10

proc report_slacks {file title} {
  set out [open $file a]
  puts $out [format "%-46s setup %6.1f ps (SS), hold %6.1f ps (FF)" $title \
    [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
  close $out
}

# extraction drops the router's patches from the database, so it runs in a session of its own
set spef $build_dir/timing_eco.spef
exec env EXTRACT_DB=$build_dir/eco.odb EXTRACT_SPEF=$spef openroad -no_init -exit flow/lib/extract.tcl >& $build_dir/logs/timing_eco_extract.log
read_spef $spef
report_slacks $report "extracted, before repair"

# cells as they stand, to find the ones that repair adds, resizes, moves or reconnects
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental

# only new and resized cells may move in legalization
set fixed [lock_placed]
# cells are sized, swapped to a faster flavor or have their inputs swapped, never rebuffered: the rebuffering
# move builds its trees from the global router's guides, which a routed database loads without pins (RSZ-0074)
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap"
repair_timing -hold -hold_margin $hold_margin
report_slacks $report "after repair (wires of new nets not yet drawn)"

# a resized cell can overlap its locked neighbour, so it is legalized with the new ones
foreach inst $fixed {
  if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
unlock_placed $fixed

# wires of every net on a new, resized or moved cell are drawn again
set added 0
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [cell_state $inst]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
route_detailed [list -output_drc $build_dir/timing_eco_drc.rpt -verbose 1] $report.route
place_fill

set out [open $report a]
puts $out "cells         $added added, $changed resized, moved or reconnected; [dict size $nets] nets routed again"
close $out
set in [open $report.route]
set route_summary [read $in]
close $in
file delete $report.route
set out [open $report a]
puts -nonewline $out $route_summary
close $out
file delete $spef
save_stage timing_eco
