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
detailed_placement

# the srams come off the tree, which would otherwise clock them well ahead of the flops
set sram_clock_pins {}
foreach iterm [$control_branch getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_64x64"} {
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# control section's tree below its branch point, gated nets listed so that they get a tree too
set control_nets [list [$control_branch getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend control_nets [$gated getName] }
}
set_wire_rc -clock -layer M5
set clock_buffer [asap7_cell BUFx12f SL]
clock_tree_synthesis -clk_nets [join $control_nets " "] \
  -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable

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
