source flow/check/common.tcl
source flow/handoff/sdc.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set sdc [input_file HANDOFF_SDC]
puts "session: tile alone, $mode, $corner, $sdc"

read_corner_libraries $corner
read_db [input_file HANDOFF_TILE_ODB]
check_black_boxes
read_spef [input_file HANDOFF_TILE_SPEF]
set ::clock_tree_built 1
read_sdc $sdc
write_port_table $out.ports

# the working constraints also give the standalone ones of this mode and corner
if {[info exists ::env(HANDOFF_STANDALONE)]} {
  set reference [port_reference clk]
  write_reference $out.reference $reference "the tile's flops"
  write_standalone_sdc $sdc $::env(HANDOFF_STANDALONE) [standalone_header sdm_tile $mode $corner $sdc] $reference
}
