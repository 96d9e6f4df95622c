source $::env(FLOW_DIR)/sinopia_sdm/setup.tcl

read_timing
read_db $build/floorplan.odb
read_constraints
source $::env(FLOW_DIR)/sinopia_sdm/trunk.tcl

# the control branch ends in its buffer in the west strip; one trunk buffer in the middle of the
# section stands in for the section's own trunk buffers (flow/sinopia_sdm/cts.tcl), which it drives
foreach iterm [$control_branch getITerms] {
  if {[$iterm isInputSignal]} { $iterm disconnect }
}
set control_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
tree_stage $clock_tree $control_branch $control_x [expr {$control_y + 1.0}]
set control_root "$tree_last/A"

# a placed tile's view still loads its clock pin with every flop of the tile, so each
# pin is stood in for by the input of one trunk buffer, the root of the tile's own tree
set tile_roots {}
foreach lane $lanes {
  set pin [dict get $tile_clock_pin $lane]
  set net [$pin getNet]
  $pin disconnect
  lassign [tree_center [$pin getBBox]] x y
  tree_stage $clock_tree $net [expr {$x - 1.0}] $y
  dict set tile_roots $lane "$tree_last/A"
}

# wire model of the trunk, M6 across and M7 up the strip. The extraction rules give every width the
# minimum width's resistance, so the trunk is drawn at minimum width with double spacing
set_wire_rc -clock -h_resistance 11.9e-3 -h_capacitance 0.13 -v_resistance 12.5e-3 -v_capacitance 0.12
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

# arrival at every tile clock pin and at the control root, early and late, each corner
proc arrival_range {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

set report [open $build/reports/trunk.rpt w]
puts $report "clock trunk estimate: $trunk_buffers [$trunk_buffer getName], repeaters at most $repeater_spacing um apart, each tile pin loaded by one more"
puts $report "wire: M7 12.5 ohm/um 0.12 fF/um, M6 11.9 ohm/um 0.13 fF/um (minimum width, double spacing), 5% derates"
puts $report [format "%-24s %8s %8s %8s %8s" sink "SS early" "SS late" "FF early" "FF late"]
set sinks {}
foreach lane $lanes {
  lappend sinks "tile $lane clock pin" [get_pins [dict get $tile_roots $lane]]
}
lappend sinks "control branch point" [get_pins $control_root]
foreach {name pin} $sinks {
  lassign [arrival_range $pin SS] ss_early ss_late
  lassign [arrival_range $pin FF] ff_early ff_late
  puts $report [format "%-24s %8.1f %8.1f %8.1f %8.1f" $name $ss_early $ss_late $ff_early $ff_late]
}
close $report
