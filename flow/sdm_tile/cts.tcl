source flow/lib/stage.tcl
source flow/sdm_tile/setup.tcl
source flow/sdm_tile/arrival.tcl
source flow/sdm_tile/clock_tree.tcl

proc report_stage {file title} {
  set out [open $file a]
  puts $out "\n$title"
  close $out
  report_timing_summary $file 0
}

open_stage place
read_constraints

set report $build_dir/cts.rpt
file delete $report

# clock wires are routed on M5, whose resistance is well under the platform's clock estimate
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

# the tree. The stock tree took 260 to 291 ps at SS after repair (232 to 269 routed): the
# builder gave the 377 ungated registers a tree of their own and matched them to the 48 gated
# branches with six delay buffers, and the port's driver reached the root in mid-die over 75 um.
# So the top of the tree is built here, and the builder makes only the subtrees below it:
# 156.8 to 192.9 ps at SS after repair, 164.2 to 206.5 at global route, in the estimate on this
# placement (with the flow's repair and global route)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_buffer [asap7_cell BUFx12f SL]
set root_buffer [asap7_cell BUFx16f SL]
repair_clock_inverters

# gates of 100 flops or more (10 of the 48) get a strong cell, which then drives the first level
# of its subtree itself; the small gates stay as they are, or their branches run early
set large_gate [asap7_cell ICGx5 SL]
set large_gate_flops 100
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set large_gates [resize_large_gates $gates $large_gate $large_gate_flops]

# the ungated registers lie along the four edges: a subtree root for each edge
set register_groups 4
set points {}
foreach iterm [[$block findNet $clock_port] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  lappend points [list [sta_pin $iterm] {*}[center_of $inst]]
}
set subtree_nets {}
set index 0
foreach group [location_groups $points $register_groups] {
  lassign $group center pins
  insert_buffer -net $clock_port -buffer_cell $root_buffer -load_pins $pins -location $center \
    -buffer_name register_root_${index}_ -net_name register_clk_$index
  lappend subtree_nets [[[last_inst register_root_${index}_] findITerm Y] getNet]
  incr index
}
foreach inst $gates { lappend subtree_nets [[$inst findITerm GCLK] getNet] }

# subtrees below the gates and the register roots; without -repair_clock_nets, which would
# buffer the port net that is built below, and without -balance_levels
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -clk_nets [join [lmap net $subtree_nets {$net getName}] " "] \
  -sink_clustering_enable

# below a large gate, the builder's subtree root buffer is taken out
set removed [remove_subtree_roots $subtree_nets $large_gate]
estimate_parasitics -placement

# the top: a root at the port, which keeps the port's driver off the long wires, and a trunk
# buffer at each of five groups of the root's loads
set trunk_groups 5
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
insert_buffer -net $clock_port -buffer_cell $root_buffer -location [list 1.0 $port_y] \
  -buffer_name port_root_ -net_name root_clk
set root_net [[[last_inst port_root_] findITerm Y] getNet]
set points {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend points [list [sta_pin $iterm] {*}[center_of [$iterm getInst]]]
}

# a group beyond two thirds of the core's width (the east gates and registers) is driven by
# a buffer at the port, beside the root and from the port net, so that its long wire costs no
# extra stage
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set far_x [expr {$core_x0 + 2.0 / 3 * ($core_x1 - $core_x0)}]
set index 0
set far_groups 0
foreach group [location_groups $points $trunk_groups] {
  lassign $group center pins
  if {[llength $pins] < 2} continue
  set far [expr {[lindex $center 0] >= $far_x}]
  if {$far} {
    set center [list 1.0 $port_y]
    set cell $root_buffer
  } else {
    set cell $clock_buffer
  }
  insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $cell -load_pins $pins -location $center \
    -buffer_name trunk_${index}_ -net_name trunk_clk_$index
  if {$far} {
    set input [sta::find_pin "[[last_inst trunk_${index}_] getName]/A"]
    disconnect_pin [sta::find_net [$root_net getName]] $input
    connect_pin [sta::find_net $clock_port] $input
    incr far_groups
  }
  incr index
}
if {$far_groups != 1} { error "expected one far trunk group, found $far_groups" }
puts "clock tree: $large_gates gates resized, $removed subtree roots removed below them, $index trunk buffers"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $report "after the tree, budgets from the ideal clock"

# port budgets count from the mean arrival at the flops, which exists only now
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage $report "after the tree, budgets from the mean arrival"

# setup at SS, then hold at both corners
set hold_margin 6
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set out [open $report a]
puts $out "\nafter repair and detailed placement"
close $out
report_clock_arrival $report
report_floorplan $report
report_cells $report
report_timing_summary $report
save_stage cts
