source $::env(FLOW_DIR)/sinopia_sdm/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

read_physical
read_timing
read_verilog $build/synth.v
link_design $design

# scan flops before sizing, so that the control section is sized for the cells that will be placed
set swapped [scan_swap scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }

# macros by query
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  switch [$master getName] {
    sdm_tile {
      if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "tile [$inst getName] has no lane index in its name"
      }
      lappend tiles [list $index $inst]
    }
    fakeregfile_64x64 {
      lappend srams [list [$inst getName] $inst]
    }
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set srams [lmap entry [lsort -index 0 $srams] {lindex $entry 1}]
if {[llength $tiles] != 16 || [llength $srams] != 2} {
  error "expected 16 tiles and 2 srams, found [llength $tiles] and [llength $srams]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# placement grids: x keeps M5 tracks and sites aligned, y keeps M4 tracks and row pairs aligned
set x_grid 0.432
set y_grid 2.16
set core_margin_x 0.432
set core_margin_y 1.08

# west strip, tile column, east strip
set west_strip 8.0
set east_strip 4.0
set minimum_channel 3.5
set tile_x [snap_up [expr {$core_margin_x + $west_strip}] $x_grid]
set core_right [expr {$tile_x + $tile_width + $east_strip}]
set core_right [expr {$core_margin_x + [snap_up [expr {$core_right - $core_margin_x}] $asap7_site_width]}]
set core_width [expr {$core_right - $core_margin_x}]
set tile_pitch [snap_up [expr {$tile_height + $minimum_channel}] $y_grid]
set channel [expr {$tile_pitch - $tile_height}]

# control section: cells at the starting density beside two srams with their hold-buffer gaps
set control_density 0.55
set sram_gap 5.4
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set sram_area [expr {2 * ($sram_width + $sram_gap) * ($sram_height + 2 * $y_grid)}]
set control_height [expr {($cell_area / $control_density + $sram_area) / $core_width}]
set control_height [expr {max($control_height, $sram_height + 3 * $y_grid)}]
set tile0_y [snap_up [expr {$core_margin_y + $control_height}] $y_grid]
set top_margin [expr {$channel}]
set core_top [expr {$tile0_y + 15 * $tile_pitch + $tile_height + $top_margin}]
set core_top [snap_up $core_top $y_grid]
set die_width [expr {$core_right + $core_margin_x}]
set die_height [expr {$core_top + $core_margin_y}]

initialize_floorplan -site $asap7_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
source $asap7_dir/openRoad/make_tracks.tcl
read_constraints

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  $die_width $die_height $tile_width $tile_height $tile_pitch $channel]
puts [format "floorplan: control section %.3f um high, %.0f um2 of cells, %d scan flops" \
  [expr {$tile0_y - $core_margin_y}] $cell_area $swapped]

# tiles in one column, lane 0 at the south, all R0 so chain pins line up
set lane 0
foreach tile $tiles {
  set y [expr {$tile0_y + $lane * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list $tile_x $y] -orientation R0 -exact
  $tile setPlacementStatus LOCKED
  incr lane
}

# srams at the east end of the control section, pins facing west, just under tile 0
set sram_y [snap_down [expr {$tile0_y - $y_grid - $sram_height}] $y_grid]
set sram_x [snap_down [expr {$tile_x + $tile_width - $y_grid - $sram_width}] $x_grid]
foreach sram [lreverse $srams] {
  place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
  $sram setPlacementStatus LOCKED
  set sram_x [snap_down [expr {$sram_x - $sram_gap - $sram_width}] $x_grid]
}

# rows around the macros, taps on every row segment
tapcell -distance 25 \
  -tapcell_master [asap7_cell TAPCELL] -endcap_master [asap7_cell TAPCELL] \
  -halo_width_x 0.54 -halo_width_y 0.27 -row_min_width 0
source $::env(FLOW_DIR)/sinopia_sdm/taps.tcl

source $::env(FLOW_DIR)/sinopia_sdm/pins.tcl
source $::env(FLOW_DIR)/sinopia_sdm/pdn.tcl

save_stage floorplan
