# clock: a trunk from the south port up to the middle of the column, a binary
# tree from there to every tile clock pin, and a branch from the same root back
# down to the control section
source $::env(FLOW_DIR)/sinopia_sdm/tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# slvt repeaters 170 um apart gave the shortest trunk at SS (412 to 416 ps, against 486 in lvt at 240 um)
set trunk_buffer [[ord::get_db] findMaster [asap7_cell BUFx12f SL]]
set repeater_spacing 170.0
set clock_tree [dict create prefix clock_trunk master $trunk_buffer x 4.536 spacing $repeater_spacing rows 0]

# tile clock pins by lane
set tile_clock_pin {}
set tile_clock_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdm_tile"} continue
  regexp {\[(\d+)\\?\]} [$inst getName] -> lane
  set iterm [$inst findITerm clk]
  dict set tile_clock_pin $lane $iterm
  dict set tile_clock_y $lane [lindex [tree_center [$iterm getBBox]] 1]
}
set lanes [lsort -integer [dict keys $tile_clock_pin]]
set low_sinks {}
set high_sinks {}
foreach lane $lanes {
  set sink [list [dict get $tile_clock_y $lane] [dict get $tile_clock_pin $lane]]
  if {$lane < 8} { lappend low_sinks $sink } else { lappend high_sinks $sink }
}

# every other sink moves to the control branch
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set control_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "sdm_tile"} {
    lappend control_sinks $iterm
  }
  $iterm disconnect
}

# trunk from the port to the root at the middle of the column
$clock_net setSigType CLOCK
lassign [tree_center [$clock_port getBBox]] port_x port_y
set root_y [expr {([lindex $low_sinks end 0] + [lindex $high_sinks 0 0]) / 2}]
set net [tree_stage $clock_tree $clock_net $port_x [expr {$port_y + 0.5}]]
set net [tree_run $clock_tree $net $port_y $root_y]
set root_net [tree_stage $clock_tree $net [dict get $clock_tree x] $root_y]
tree_split $clock_tree $root_net $root_y $low_sinks
tree_split $clock_tree $root_net $root_y $high_sinks

# control branch: back down the strip to the middle of the control section's height, where its
# buffer in the strip is the branch point; the section's own trunk buffers (flow/sinopia_sdm/cts.tcl)
# hang on it. A branch buffer a third of the way across the section, on M6, balanced the wires to
# those trunk buffers but put the section's registers 11 ps later on the mean and 22 ps later at
# the latest, at global route
set core [$block getCoreArea]
set control_y [expr {([$core yMin] / double($dbu) + [lindex $low_sinks 0 0]) / 2 - 20.0}]
set net [tree_run $clock_tree $root_net $root_y $control_y]
set control_branch [tree_stage $clock_tree $net [dict get $clock_tree x] $control_y]
# one more stage beside the branch buffer, which then drives only it: with the section as a
# placement region its registers came 15.8 ps (SS) and 8.4 ps (FF) ahead of the tiles' flops on the
# mean, extracted, and the budgets of model-based timing, which sees only the top's registers,
# counted from a mean 15.0 ps earlier than flat timing's (run record "Clean make signoff")
set control_branch [tree_stage $clock_tree $control_branch [dict get $clock_tree x] $control_y]
foreach iterm $control_sinks {
  $iterm connect $control_branch
}
set trunk_buffers [dict get $tree_buffers clock_trunk]
puts "trunk: $trunk_buffers buffers, root at [format %.1f $root_y] um, control branch [$control_branch getName] with [llength $control_sinks] sinks"
