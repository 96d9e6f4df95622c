source flow/lib/stage.tcl
source flow/sdm_tile/setup.tcl
source flow/lib/route.tcl

open_stage groute
set report $build_dir/route.rpt
file delete $report

# detailed route on the global router's guides, antennas repaired by diodes and rerouted
set drc_file $build_dir/route_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set route_args [list -output_drc $drc_file -verbose 1]
route_detailed $route_args $report
save_stage route_unfilled

place_fill
save_stage route
