source $::env(FLOW_DIR)/sinopia_sdm/setup.tcl

read_timing
read_db $build/route.odb
set report $build/reports/final.rpt
file delete $report

# global_connect passes over cells marked dont_touch, which left the broadcast repeaters' supply pins
# unconnected in the database, so they are released for it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "final: [llength $held] cells under dont_touch connected to the supplies"

# database, DEF and netlist before extraction, which drops the router's patches
save_stage final
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/final.spef

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
read_spef $build/final.spef
report_timing_summary $report
# slew and load limits on the extracted top: a scan return's 290 um wire passed global route's
# estimate and read 0.41 ns against 0.32 at signoff, while this report showed only slack
report_check_types -max_slew -max_capacitance -violators >> $report
