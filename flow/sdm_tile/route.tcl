source flow/lib/stage.tcl
source flow/sdm_tile/setup.tcl

# the congestion table, printed only when verbose: worst horizontal and vertical edge, and total overflow; empty without one
proc route_global {args} {
  global build_dir
  set log_file $build_dir/logs/global_route.log
  utl::teeFileBegin $log_file
  set failed [catch { global_route -verbose {*}$args } message]
  utl::teeFileEnd
  if {$failed} { error $message }
  set in [open $log_file]
  set log [read $in]
  close $in
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical total]} {
    return {}
  }
  return [list $horizontal $vertical $total]
}

proc report_overflow {file title overflow} {
  lassign $overflow max_horizontal max_vertical total
  set out [open $file a]
  puts $out "\n$title"
  puts $out "overflow      $total (worst edge $max_horizontal horizontal, $max_vertical vertical)"
  close $out
}

open_stage cts

# the budgets' reference register is picked from the arrivals when the SDC is read, so wires are estimated first
source $asap7_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

set report $build_dir/groute.rpt
file delete $report

# clock on the two top layers, where the tree was estimated
set clock_layers M4-$max_routing_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer M5

# M2 takes most of the pin access, so it keeps the largest reserve
set layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.2}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion_file $build_dir/groute_congestion.rpt
set overflow [route_global -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_file]
if {![llength $overflow]} { error "no congestion total in the global router's output" }
report_overflow $report "global route" $overflow
estimate_parasitics -global_routing
report_timing_summary $report 0

# incremental repair on global-route parasitics
set hold_margin 6
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  set overflow [route_global -end_incremental -allow_congestion -congestion_report_file $congestion_file]
  if {![llength $overflow]} { error "no congestion total in the global router's output" }
  estimate_parasitics -global_routing
  report_overflow $report "after incremental repair" $overflow
  report_timing_summary $report 0
}

report_cells $report
report_floorplan $report
report_timing_summary $report
save_stage groute
