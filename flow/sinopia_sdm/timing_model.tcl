source $::env(FLOW_DIR)/lib/asap7.tcl

# one corner per session: with several loaded, every view gets the slow clock-to-output
set corner $::env(CORNER)
source $asap7_dir/liberty_suppressions.tcl
foreach lib [asap7_libs $corner] {
  read_liberty $lib
}
read_db $::env(TILE_ODB)

# the tile's own constraints less its port drivers, which the model would count into every arc
set views $::env(VIEWS)
set sdc $views/sdm_tile.model.sdc
set source [open constraints/sdm_tile.func.sdc]
set copy [open $sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
read_sdc $sdc

# scan arcs stay in the view, so that the top times shift mode through it
unset_case_analysis [get_ports scan_en]

source $asap7_dir/setRC.tcl
estimate_parasitics -placement
set name sdm_tile_[string tolower $corner]
write_timing_model -library_name $name -cell_name sdm_tile $views/$name.lib
