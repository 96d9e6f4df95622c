source $::env(FLOW_DIR)/sinopia_sdm/setup.tcl
source $::env(FLOW_DIR)/sdm_tile/clock_tree.tcl


read_timing
read_db $build/place.odb
read_constraints
set block [ord::get_db_block]
set report $build/reports/cts.rpt
file mkdir $build/reports
file delete $report

# hand-placed trunk to the tile pins and the control section's branch point
source $::env(FLOW_DIR)/sinopia_sdm/trunk.tcl
create_ndr -name clock_trunk -spacing {*2}
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]] || $net eq $clock_net} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    if {$net ne $control_branch} { set_dont_touch [get_nets [$net getName]] }
  }
}
# repair resized a fixed broadcast repeater into its neighbour's slot (DPL-0033), so they keep their size
set_dont_touch [get_cells broadcast_*]
detailed_placement

# the srams come off the tree, which would otherwise clock them well ahead of the flops
set sram_clock_pins {}
foreach iterm [$control_branch getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_64x64"} {
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# the control section's top of the tree is built here, as in the tile, and the builder makes only
# the subtrees below it. In the fourth pass the branch ran on to a buffer in mid-section and the
# builder's own tree followed (a root buffer and four levels to the ungated registers, three levels
# above each gate and two below): extracted, the section's flops came at 562.2 to 627.9 ps at SS
# (mean 603.6) against the tiles' 538.9 to 583.0 (mean 563.0), and insertion was 627.9 against 595.
# Now the branch buffer in the strip drives five trunk buffers, which drive the gates and four
# register roots directly. Gates of 100 flops or more get ICGx5.
set root_buffer [asap7_cell BUFx16f SL]
set clock_buffer [asap7_cell BUFx12f SL]
set large_gate [asap7_cell ICGx5 SL]
set large_gate_flops 100
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set points {}
foreach iterm [$control_branch getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend points [list [sta_pin $iterm] {*}[center_of $inst]]
  }
}
set large_gates [resize_large_gates $gates $large_gate $large_gate_flops]

# the ungated registers: a subtree root for each of four groups by location
set register_groups 4
set subtree_nets {}
set index 0
foreach group [location_groups $points $register_groups] {
  lassign $group center pins
  insert_buffer -net [$control_branch getName] -buffer_cell $root_buffer -load_pins $pins -location $center \
    -buffer_name control_register_root_${index}_ -net_name control_register_clk_$index
  lappend subtree_nets [[[last_inst control_register_root_${index}_] findITerm Y] getNet]
  incr index
}
foreach inst $gates {
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend subtree_nets $net }
}

set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join [lmap net $subtree_nets {$net getName}] " "] \
  -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable

# below a large gate or a register root, the builder's subtree root buffer is taken out where it
# drives at most eight buffers, so that the gate or root drives the first level itself (an ICGx5
# that drove 16 took 60 to 85 ps in the estimate, later than with the root buffer)
set removed [remove_subtree_roots $subtree_nets $large_gate control_register_root_* 8]

# the branch point drives a trunk buffer at each of five groups of its loads (the register roots
# and the gates), which the builder's subtrees then follow
estimate_parasitics -placement
set trunk_groups 5
set points {}
foreach iterm [$control_branch getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend points [list [sta_pin $iterm] {*}[center_of [$iterm getInst]]]
}
set index 0
foreach group [location_groups $points $trunk_groups] {
  lassign $group center pins
  insert_buffer -net [$control_branch getName] -buffer_cell $clock_buffer -load_pins $pins -location $center \
    -buffer_name control_trunk_${index}_ -net_name control_trunk_clk_$index
  incr index
}
puts "clock tree: [llength $gates] control gates, $large_gates resized, $removed subtree roots removed below them, $register_groups register roots, $index trunk buffers"

# some of the control section's registers lie in the strips and the channel over tile 0, and the
# builder hung their leaves on a buffer in mid-section (east-strip leaves 100 to 140 um from it,
# up to 54 ps after the mean of the leaves); a leaf 20 ps or more after that mean moves to the
# nearest buffer of the same level, when that is 20 um or more nearer
proc leaf_mean {leaf} {
  set sum 0.0
  set count 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
set parents {}
set sum 0.0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_control_register_clk_* [$inst getName]]} continue
  set mean [leaf_mean $inst]
  if {$mean eq ""} continue
  lappend leaves [list $inst $mean]
  set sum [expr {$sum + $mean}]
  dict set parents [[[[$inst findITerm A] getNet] getFirstOutput] getInst] 1
}
set leaves_mean [expr {$sum / [llength $leaves]}]
set moved 0
foreach entry $leaves {
  lassign $entry leaf mean
  if {$mean < $leaves_mean + 20.0} continue
  lassign [tree_center [$leaf getBBox]] x y
  set input [$leaf findITerm A]
  lassign [tree_center [[[[$input getNet] getFirstOutput] getInst] getBBox]] parent_x parent_y
  set best ""
  set best_distance [expr {abs($parent_x - $x) + abs($parent_y - $y) - 20.0}]
  foreach parent [dict keys $parents] {
    lassign [tree_center [$parent getBBox]] parent_x parent_y
    set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
    if {$distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  $input disconnect
  $input connect [[$best findITerm Y] getNet]
  puts [format "clock tree: %s, %.1f ps after the leaves' mean, moved to %s" [$leaf getName] [expr {$mean - $leaves_mean}] [$best getName]]
  incr moved
}
puts "clock tree: $moved of [llength $leaves] control leaves moved to a nearer buffer"

# each sram's clock pins get a buffer of their own beside the sram, fed from the input of
# the nearest leaf buffer of the ungated registers (a gated leaf would gate the sram's clock),
# so that the sram sits at a leaf's depth. hung on that leaf
# itself, the two srams' four 25 fF clock pins loaded one leaf net with 100 fF and gave its
# five flops 86.4 ps of clock slew at TT against 60
proc nearest_leaf {iterm} {
  lassign [tree_center [$iterm getBBox]] x y
  set best ""
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_*_control_register_clk_* [$inst getName]]} continue
    lassign [tree_center [$inst getBBox]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq ""} { error "no leaf buffer for [[$iterm getInst] getName]" }
  return $best
}
set pins_by_sram [dict create]
foreach iterm $sram_clock_pins {
  dict lappend pins_by_sram [[$iterm getInst] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
dict for {name iterms} $pins_by_sram {
  set leaf [nearest_leaf [lindex $iterms 0]]
  set feed [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block sram_clock_net_$sram_buffers]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] sram_clock_$sram_buffers]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  # west of the sram's clock pins, which face west; legalized with the repairs below
  set pin_x 1e9
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [tree_center [$iterm getBBox]] x y
    set pin_x [expr {min($pin_x, $x)}]
    set sum_y [expr {$sum_y + $y}]
  }
  set width [expr {[[$buffer getMaster] getWidth] / double($dbu)}]
  $buffer setLocation [expr {round(($pin_x - 1.0 - $width) * $dbu)}] \
    [expr {round($sum_y / [llength $iterms] * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts "clock tree: sram_clock_$sram_buffers for $name, fed beside [$leaf getName]"
  incr sram_buffers
}

# budgets from the mean arrival, repair at SS, then hold at both corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(FLOW_DIR)/sinopia_sdm/clock_repairs.tcl
estimate_parasitics -placement
report_arrival $report "clock arrival after the tree"
report_timing_summary $report 0
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $report
save_stage cts
