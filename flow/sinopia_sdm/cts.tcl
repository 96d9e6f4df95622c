source $::env(FLOW_DIR)/sinopia_sdm/setup.tcl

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

# control section's tree below its branch point, gated nets listed so that they get a tree too.
# the builder doesn't balance the gated branches: behind ICGx1 and a root buffer, the gates of
# 100 flops or more came 30 to 65 ps after the ungated registers at SS (u_force_gate, 424 flops,
# 643 ps on the mean against 578), so those gates get ICGx5 and drive their first level themselves
set large_gate [asap7_cell ICGx5 SL]
set large_gate_flops 100
set control_nets [list [$control_branch getName]]
set large_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  lappend control_nets [$gated getName]
  if {[llength [$gated getITerms]] - 1 >= $large_gate_flops} {
    replace_cell [sta::find_instance [$inst getName]] $large_gate
    incr large_gates
  }
}
set_wire_rc -clock -layer M5
set clock_buffer [asap7_cell BUFx12f SL]
clock_tree_synthesis -clk_nets [join $control_nets " "] \
  -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable

set removed 0
foreach name $control_nets {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] ne $large_gate} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match clkbuf_0_* [$buffer getName]]} continue
  set output [$buffer findITerm Y]
  set upper [sta::find_net $name]
  set lower [sta::find_net [[$output getNet] getName]]
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    disconnect_pin $lower $pin
    connect_pin $upper $pin
  }
  delete_instance [sta::find_instance [$buffer getName]]
  delete_net $lower
  incr removed
}
puts "clock tree: $large_gates control gates resized, $removed root buffers removed below them"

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
  if {![string match clkbuf_leaf_*_[$control_branch getName]_regs [$inst getName]]} continue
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
# the leaf buffer nearest to them, so that the sram sits at a leaf's depth. hung on that leaf
# itself, the two srams' four 25 fF clock pins loaded one leaf net with 100 fF and gave its
# five flops 86.4 ps of clock slew at TT against 60
proc nearest_leaf {iterm} {
  lassign [tree_center [$iterm getBBox]] x y
  set best ""
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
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
report_timing_summary $report 0
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $report
save_stage cts
