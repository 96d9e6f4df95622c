source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/sdm_tile/setup.tcl

open_stage synth

set report $build_dir/floorplan.rpt
file delete $report

# scan flops first, so that the core is sized for the cells that will be placed
set swapped [scan_swap scan_en]
set cell_area [cell_area]

# die twice as wide as tall, core at the starting utilization, height on whole rows
set core_area [expr {$cell_area / $core_utilization}]
set a $die_aspect
set m $core_margin
set height [expr {(2 * $m * ($a + 1) + sqrt(4 * $m * $m * ($a - 1) * ($a - 1) + 4 * $a * $core_area)) / (2 * $a)}]
set height [expr {round($height / $asap7_row_height) * $asap7_row_height}]
set width [expr {$a * $height}]
initialize_floorplan -site $asap7_site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $asap7_dir/openRoad/make_tracks.tcl

tapcell -distance $tap_distance \
  -tapcell_master [asap7_cell TAPCELL] \
  -endcap_master [asap7_cell TAPCELL]

source flow/sdm_tile/pdn.tcl
source flow/sdm_tile/pins.tcl

# kept in the database for the floorplan check, since repair adds cells later
set start [expr {$cell_area / (($width - 2 * $m) * ($height - 2 * $m))}]
odb::dbDoubleProperty_create [ord::get_db_block] start_utilization $start

set out [open $report a]
puts $out "scan flops    $swapped swapped in"
puts $out [format "start         %.1f um2 of cells, %.1f%% of the core" $cell_area [expr {100 * $start}]]
close $out
report_floorplan $report
report_cells $report
save_stage floorplan
