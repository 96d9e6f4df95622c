source $::env(FLOW_DIR)/sinopia_sdm/setup.tcl

read_timing
read_db $build/route.odb
set report $build/reports/final.rpt
file delete $report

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
