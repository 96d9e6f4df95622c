# stands in for the tile's setup while flow/sdm_tile/views.tcl writes the top's timing view, so that
# both levels' views are made by the same script; flow/handoff.mk gives the paths
set design sinopia_sdm
set build_dir $::env(HANDOFF_MODEL_DIR)
set sdc_func $::env(HANDOFF_SDC)
set clock_port clk

# the top links its tiles and srams by their own views of the same corner
rename asap7_libs asap7_kit_libs
proc asap7_libs {corner} {
  return [concat [asap7_kit_libs $corner] [list $::env(HANDOFF_TILE_LIB) $::env(HANDOFF_SRAM_LIB)]]
}
