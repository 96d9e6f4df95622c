source $::env(FLOW_DIR)/sinopia_sdm/setup.tcl
source $::env(FLOW_DIR)/lib/route.tcl

# edits on the routed top, each from a check on its extracted layout, then routed again
read_timing
read_db $build/route.odb
source $::env(FLOW_DIR)/sinopia_sdm/tree.tcl
source $::env(FLOW_DIR)/sinopia_sdm/repairs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $build/reports/eco.rpt
file delete $report
set out [open $report w]

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -start_incremental
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# 1. a cell outside the core's rows has no well tap and no rails (signoff: placement
# taps, grid, lvs), so it moves into them
set core [$block getCoreArea]
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} continue
  lappend moved [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
}
puts $out "outside core  [llength $moved] cells moved in: [lmap entry $moved { [lindex $entry 0] getName }]"

# 2. scan return wires longer than 150 um (repairs.tcl)
repeat_scan_returns 150.0 [asap7_cell BUFx12f SL] eco_scan_return $out

# only the moved and new cells may move in legalization
set fixed [lock_placed [list apply {{before moved inst} {
  expr {![dict exists $before [$inst getName]] || $inst in $moved}
}} $before [lmap entry $moved { lindex $entry 0 }]]]
detailed_placement
unlock_placed $fixed
foreach entry $moved {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}

# nets of the moved and new cells are drawn again
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lsearch -exact [lmap entry $moved { lindex $entry 0 }] $inst] < 0} continue
  set box [$inst getBBox]
  puts $out [format "placed        %s (%s) at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $out "nets redrawn  [dict size $changed]"
close $out

global_route -end_incremental -allow_congestion
route_detailed [list -output_drc $build/reports/eco_drc.rpt -verbose 1] $build/reports/eco_route.rpt
place_fill
set out [open $report a]
set routed [open $build/reports/eco_route.rpt]
puts -nonewline $out [read $routed]
close $routed
close $out
save_stage eco
