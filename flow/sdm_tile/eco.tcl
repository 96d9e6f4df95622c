source flow/lib/stage.tcl
source flow/sdm_tile/setup.tcl
source flow/lib/route.tcl

# port buffers on the routed tile, so that no port meets logic directly
open_stage route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set report $build_dir/eco.rpt
file delete $report

remove_fillers
global_route -start_incremental

# only the new buffers may move in legalization
set fixed [lock_placed]
set before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell [asap7_cell BUFx2 R]
detailed_placement
unlock_placed $fixed
set added [expr {[llength [$block getInsts]] - $before}]

# the port nets lost their old pins, so their wires are drawn again
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inner [[$iterm getInst] findITerm Y]
    if {$inner eq "NULL"} continue
    foreach other [list $net [$inner getNet] [[[$iterm getInst] findITerm A] getNet]] {
      if {$other ne "NULL" && [$other getWire] ne "NULL"} { odb::dbWire_destroy [$other getWire] }
    }
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

place_fill

set out [open $report w]
puts $out "port buffers  $added added"
puts $out "drc           [drt::detailed_route_num_drvs] violations after detailed route"
puts $out "antennas      [check_antennas] violating nets"
close $out
save_stage eco
