source flow/lib/stage.tcl
source flow/sdm_tile/setup.tcl
source flow/sdm_tile/arrival.tcl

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

# the tree
set clock_buffer [asap7_cell BUFx12f SL]
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets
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
