source flow/lib/stage.tcl
source flow/sdm_tile/setup.tcl
source flow/sdm_tile/arrival.tcl

open_stage timing_eco
set views $build_dir/views
file mkdir $views
set report $build_dir/final.rpt
file delete $report

# output port buffers in slvt, which needs no new wires: in rvt they cost ld_out_data 7 ps of setup
set fast_buffer [[ord::get_db] findMaster [asap7_cell BUFx2 SL]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match output* [$inst getName]] && [[$inst getMaster] getName] eq [asap7_cell BUFx2 R]} {
    $inst swapMaster $fast_buffer
  }
}

# database, DEF, netlist and abstract before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/sdm_tile.v
write_abstract_lef -bloat_occupied_layers $views/sdm_tile.lef

extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $views/sdm_tile.spef

# timing on the extracted wires, budgets from the mean arrival
set ::clock_tree_built 1
read_constraints
read_spef $views/sdm_tile.spef
set out [open $report a]
puts $out "extracted parasitics, functional mode"
close $out
report_clock_arrival $report
report_floorplan $report
report_cells $report
report_timing_summary $report

# hand-off constraints, one file a mode
file copy -force $sdc_func $views/sdm_tile.func.sdc
file copy -force $sdc_shift $views/sdm_tile.shift.sdc
