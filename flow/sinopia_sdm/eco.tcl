source $::env(FLOW_DIR)/sinopia_sdm/setup.tcl
source $::env(FLOW_DIR)/lib/route.tcl

# edits on the routed top, each from a check on its extracted layout, then routed again
read_timing
read_db $build/route.odb
source $::env(FLOW_DIR)/sinopia_sdm/tree.tcl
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

# 1. the trunk's first repeater is placed half a micron above the clock port, below the
# first row, where it has no well tap and no rails (signoff: placement taps, grid, lvs):
# every cell outside the core's rows moves into them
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

# 2. scan returns: the last repeater of a chain's return stood up to 260 um from the port
# buffer, whose input slew then read 0.36 ns against 0.32 (signoff: electrical slew).
# A return whose last wire is longer than 150 um gets a repeater at its middle.
set return_buffer [asap7_cell BUFx12f SL]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set port_net [$bterm getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] } }
  if {$port_buffer eq ""} { error "[$bterm getName] has no port buffer" }
  set net [[$port_buffer findITerm A] getNet]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq ""} { error "[$net getName] has no driver" }
  lassign [tree_center [$driver getBBox]] dx dy
  lassign [tree_center [$port_buffer getBBox]] px py
  set length [expr {abs($dx - $px) + abs($dy - $py)}]
  if {$length <= 150.0} continue
  regexp {\[(\d+)\\?\]} [$bterm getName] -> chain
  insert_buffer -net [$net getName] -buffer_cell $return_buffer \
    -location [list [expr {($dx + $px) / 2}] [expr {($dy + $py) / 2}]] \
    -buffer_name eco_scan_return_$chain -net_name eco_scan_return_net_$chain
  puts $out [format "scan return   %s: %.0f um from %s to %s, repeater at its middle" [$bterm getName] $length [$driver getName] [$port_buffer getName]]
}

# 3. hold: the functional hold check at FF missed by 1.9 ps from scan_in[7] to the first
# flop of its chain (signoff: slack hold/func/FF); the chain's first scan-in pins get a buffer each
set hold_buffer [asap7_cell BUFx2 R]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set port_buffer ""
  foreach iterm [[$bterm getNet] getITerms] { if {[$iterm isInputSignal]} { set port_buffer [$iterm getInst] } }
  if {$port_buffer eq ""} { error "[$bterm getName] has no port buffer" }
  set net [[$port_buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  regexp {\[(\d+)\\?\]} [$bterm getName] -> chain
  lassign [tree_center [$port_buffer getBBox]] px py
  insert_buffer -net [$net getName] -buffer_cell $hold_buffer -location [list $px [expr {$py + 0.54}]] \
    -buffer_name eco_scan_in_$chain -net_name eco_scan_in_net_$chain
  puts $out "scan input    [$bterm getName]: buffer ahead of [join $loads {, }]"
}

# only the moved and new cells may move in legalization
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact [lmap entry $moved { lindex $entry 0 }] $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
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
