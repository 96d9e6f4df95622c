source flow/lib/stage.tcl
source flow/sdm_tile/setup.tcl

foreach lef [asap7_lefs] {
  read_lef $lef
}
load_libraries
read_verilog $build_dir/synth.v
link_design $design

set report $build_dir/synth.rpt
file delete $report
report_cells $report
save_stage synth
