# detailed routing, fill and ECO legalization, shared by both levels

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

# every placed cell is locked around an ECO's legalization, so that only new and freed cells move;
# cells for which the optional test (a command prefix called with the cell) is true stay free
proc lock_placed {{free_test ""}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {$free_test ne "" && [{*}$free_test $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock_placed {locked} {
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}
