source $::env(FLOW_DIR)/lib/stage.tcl

set design sinopia_sdm
set build_dir $::env(BUILD_DIR)
set build $build_dir
set sdc_func constraints/sinopia_sdm.func.sdc
set sdc_shift constraints/sinopia_sdm.shift.sdc
set min_routing_layer M2
set max_routing_layer M7

set tile_views $::env(TILE_VIEWS)
set sram_lef $asap7_dir/lef/fakeregfile_64x64.lef
set sram_lib $asap7_dir/lib/NLDM/fakeregfile_64x64.lib

proc read_physical {} {
  global sram_lef tile_views
  foreach lef [asap7_lefs] {
    read_lef $lef
  }
  read_lef $sram_lef
  read_lef $tile_views/sdm_tile.lef
}

# kit cells and tile at SS and FF, the sram's one typical view at both
proc read_timing {} {
  global sram_lib tile_views
  load_libraries
  foreach corner {SS FF} {
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner $tile_views/sdm_tile_[string tolower $corner].lib
  }
}
