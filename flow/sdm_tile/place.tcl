source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/sdm_tile/setup.tcl

open_stage floorplan
read_constraints

set report $build_dir/place.rpt
file delete $report

global_placement -timing_driven -routability_driven -density $place_density

# chains by location, once the flops have their places
set lengths [scan_stitch $scan_chains $scan_strip_height scan_in scan_out]

repair_tie_fanout -separation 1 [asap7_cell TIELOx1]/L
repair_tie_fanout -separation 1 [asap7_cell TIEHIx1]/H
estimate_parasitics -placement
repair_design
set out [open $report a]
puts $out "after repair_design"
close $out
report_timing_summary $report 0

# sizes and thresholds only, so that detailed placement has little to move
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap"

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set out [open $report a]
puts $out "\nafter sizing and detailed placement"
puts $out "scan chains   [llength $lengths], lengths $lengths"
close $out
report_floorplan $report
report_cells $report
report_timing_summary $report
save_stage place
