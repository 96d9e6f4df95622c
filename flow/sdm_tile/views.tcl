source flow/lib/asap7.tcl
source flow/sdm_tile/setup.tcl

# one corner a session: with several loaded, every view gets the slow corner's clock-to-output
set corner $::env(CORNER)
source $asap7_dir/liberty_suppressions.tcl
foreach lib [asap7_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/views/sdm_tile.spef

# the port drivers would be counted into every arc of the model, so they are left out
set sdc $build_dir/views/sdm_tile.model.sdc
set source [open $sdc_func]
set copy [open $sdc.tmp w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
file rename -force $sdc.tmp $sdc
set ::clock_tree_built 1
read_sdc $sdc

# scan arcs stay in the model, so that the top times shift mode through it
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name sdm_tile_[string tolower $corner] -cell_name sdm_tile $build_dir/views/sdm_tile_[string tolower $corner].lib
