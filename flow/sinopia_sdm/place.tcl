source $::env(FLOW_DIR)/sinopia_sdm/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/sinopia_sdm/scan.tcl
source $::env(FLOW_DIR)/sinopia_sdm/repairs.tcl

read_timing
read_db $build/floorplan.odb
read_constraints
set block [ord::get_db_block]

# a buffer at every port, the scan enable too since the flow leaves it free
# outputs get a stronger buffer: it has about 40 ps between the tile pin and the port budget
set input_buffer [asap7_cell BUFx2 R]
set output_buffer [asap7_cell BUFx4f R]
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer
source $::env(FLOW_DIR)/sinopia_sdm/broadcast.tcl

global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven

# control flops into the head of the eight chains, by location
set tile0 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile" && [regexp {\[0\\?\]} [$inst getName]]} { set tile0 $inst }
}
set chain_lengths [control_scan_stitch 8 2.16 $tile0]
puts "place: scan chain heads of [join $chain_lengths {, }] flops"
file mkdir $build/reports
set scan_report [open $build/reports/place_scan.rpt w]
buffer_scan_inputs [asap7_cell BUFx2 R] $scan_report
estimate_parasitics -placement

# broadcast, reset and long lane nets
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# the route is redone after repair rather than kept incremental (GRT-0228 there)
close_west_strip_m3
global_route -resistance_aware -critical_nets_percentage 10 -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -repair_tns 100
repeat_scan_returns 150.0 [asap7_cell BUFx12f SL] scan_return $scan_report
close $scan_report
detailed_placement
check_placement -verbose
global_route -resistance_aware -critical_nets_percentage 10 -allow_congestion
estimate_parasitics -global_routing

# report
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $build/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt

set std_cells 0
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr std_cells
  set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "place: %d cells, %.0f um2, worst setup slack %.1f ps, tns %.1f ps" \
  $std_cells $std_area [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

save_stage place
