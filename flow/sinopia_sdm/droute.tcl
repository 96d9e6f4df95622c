source $::env(FLOW_DIR)/sinopia_sdm/setup.tcl

open_stage groute
set report $build/reports/route.rpt
file delete $report

# detailed route on the global router's guides; the violation report is written after every
# pass, so that a slow run can be read before it ends
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set drc_file $build/reports/route_drc.rpt
set route_args [list -output_drc $drc_file -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

set out [open $report w]
puts $out "drc           [drt::detailed_route_num_drvs] violations after detailed route"
puts $out "antennas      [check_antennas] violating nets after $antenna_rounds repair rounds"
close $out
save_stage route_unfilled

# fill in every threshold flavor, since each row segment takes its neighbors' implant; decaps first
set fill_cells {}
foreach vt $asap7_vts {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells [asap7_cell $name $vt]
  }
}
filler_placement $fill_cells
global_connect
check_placement
save_stage route
