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

# control section as a region for global placement. a region keeps every cell outside its group
# out of its area, so the group takes the whole section: with the registers alone, the section's
# logic was pushed into the strips and placement stalled at an overflow of 0.66
set tile0 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile" && [regexp {\[0\\?\]} [$inst getName]]} { set tile0 $inst }
}
set section_top [lindex [$tile0 getLocation] 1]
set core [$block getCoreArea]

# the group's placement sees neither the srams nor the region's shape, only its bounding box, so
# the box stops short of the srams, whose gap and margins are left to their hold buffers. the west
# strip below tile 0 stays with the strip's port buffers and trees
set region_west [[$tile0 getBBox] xMin]
set region_east [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set region_east [expr {min($region_east, [[$inst getBBox] xMin] - round(0.54 * [$block getDbUnitsPerMicron]))}]
  }
}
set region [odb::dbRegion_create $block control_section]
odb::dbBox_create $region $region_west [$core yMin] $region_east $section_top
set group [odb::dbGroup_create $region control_section]

# outside the group: the response multiplexer, which reads tile 0's llr pins, the ties of the tile
# pins, and every port buffer but those of the section's inputs on the south edge
set outside [dict create]
foreach iterm [$tile0 getITerms] {
  if {![string match llr_data* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
  foreach reader [[$iterm getNet] getITerms] {
    if {[$reader getInst] ne $tile0} { dict set outside [$reader getInst] 1 }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "INPUT" && [lindex [$bterm getFirstPinLocation] 2] < $section_top} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { dict set outside [$iterm getInst] 1 }
  }
}
set padding [expr {round(2 * $asap7_site_width * [$block getDbUnitsPerMicron])}]
set members 0
set member_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[string match TIE* [$master getName]] || [dict exists $outside $inst]} continue
  $group addInst $inst
  incr members
  set member_area [expr {$member_area + double([$master getWidth] + $padding) * [$master getHeight]}]
}

# target density: the group's padded cells over 90% of the region
set region_area [expr {double($region_east - $region_west) * ($section_top - [$core yMin])}]
set density [expr {max(0.60, ceil(100.0 * $member_area / $region_area / 0.9) / 100.0)}]
puts [format "place: %d cells in the control section's region (%.0f um2 with padding, %.0f um2), density %.2f" \
  $members [expr {$member_area / 1e6}] [expr {$region_area / 1e6}] $density]

global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven

# the region serves global placement only, since the legalizer would keep the buffers that repair,
# the tree and hold repair add, which join no group, out of it
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# control flops into the head of the eight chains, by location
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
