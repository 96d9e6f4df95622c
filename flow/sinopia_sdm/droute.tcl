source $::env(FLOW_DIR)/sinopia_sdm/setup.tcl
source $::env(FLOW_DIR)/lib/route.tcl

open_stage groute
set report $build/reports/route.rpt
file delete $report

# detailed route on the global router's guides; the violation report is written after every
# pass, so that a slow run can be read before it ends
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set drc_file $build/reports/route_drc.rpt
set route_args [list -output_drc $drc_file -drc_report_iter_step 1 -verbose 1]
route_detailed $route_args $report
save_stage route_unfilled

place_fill
save_stage route
