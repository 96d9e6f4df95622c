# detailed routing and fill, shared by both levels

# detailed route on the global router's guides, with up to three rounds of antenna
# repair by diodes, each routed again; the counts go to report
proc route_detailed {route_args report} {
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
}

# fill in every threshold flavor, since each row segment takes its neighbors' implant; decaps first
proc place_fill {} {
  global asap7_vts
  set fill_cells {}
  foreach vt $asap7_vts {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells [asap7_cell $name $vt]
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
}
