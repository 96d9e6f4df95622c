source $::env(FLOW_DIR)/sinopia_sdm/setup.tcl

read_timing
read_db $build/cts.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set report $build/reports/groute.rpt
file delete $report

# trunk and broadcast trees climb to M6 and M7; M3 stays closed in the west strip as in placement.
# as signal nets the broadcast runs stayed on M3 and M5 at 80 to 130 ps a stage, and
# ctl_class[1] missed setup into tiles 12 to 15 by 44 ps; routed like the trunk, every
# broadcast path met
# extracted, the broadcast runs on M7 took 80 to 100 ps a 170 um stage at minimum spacing
# (33 to 48 fF), the trunk with its double spacing 46 to 52 ps (18 to 21 fF), and ctl_valid
# missed setup into tile 0 by 86.9 ps: they get the trunk's rule
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} { error "no clock_trunk rule in the database" }
foreach net [$block getNets] {
  if {[string match broadcast_* [$net getName]]} {
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
close_west_strip_m3
global_route -resistance_aware -critical_nets_percentage 10 -allow_congestion -verbose
estimate_parasitics -global_routing
report_arrival $report "clock arrival on global-route parasitics"
report_timing_summary $report 0

# repair on global-route parasitics
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap
# hold reached +10.0 ps here and +0.47 ps at signoff after extraction, while flat timing across
# the tile read -2.2 ps (ld_addr[0]_reg into tile 0; the tile's views leave out its derates), so
# the margin here is 15 ps
repair_timing -hold -hold_margin 15
# setup repair may take out repeaters of a scan return, which the estimate passes and extraction
# does not: each return is split again into wires of at most 150 um (repairs.tcl)
source $::env(FLOW_DIR)/sinopia_sdm/tree.tcl
source $::env(FLOW_DIR)/sinopia_sdm/repairs.tcl
set scan_report [open $report a]
repeat_scan_returns 150.0 [asap7_cell BUFx12f SL] groute_scan_return $scan_report
close $scan_report
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_timing_summary $report 0
save_stage groute
