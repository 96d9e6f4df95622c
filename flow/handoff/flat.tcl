source flow/check/common.tcl
source flow/handoff/sdc.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set top_netlist [input_file HANDOFF_TOP_NETLIST]
set top_spef [input_file HANDOFF_TOP_SPEF]
set tile_netlist [input_file HANDOFF_TILE_NETLIST]
set tile_spef [input_file HANDOFF_TILE_SPEF]
set sdc [input_file HANDOFF_SDC]
puts "session: flat, $mode, $corner, $sdc"
set start [clock seconds]

# as in the flat check, but each tile by its interface netlist: the clock network to every flop, and
# the paths between the registers and the tile pins that the block's ports reach
set tiles [read_flat_design $corner $mode $top_netlist $top_spef $tile_netlist $tile_spef]

set ::clock_tree_built 1
read_sdc $sdc
write_port_table $out.ports
puts "ports: [expr {[clock seconds] - $start}] s"

# the working constraints also give the standalone ones of this mode and corner
if {[info exists ::env(HANDOFF_STANDALONE)]} {
  write_timing_summary $out.summary
  write_tile_pins $out.pins $tiles
  set reference [port_reference clk]
  write_reference $out.reference $reference "every flop, the tiles' by their netlists"
  write_standalone_sdc $sdc $::env(HANDOFF_STANDALONE) [standalone_header sinopia_sdm $mode $corner $sdc] $reference
  puts "constraints: [expr {[clock seconds] - $start}] s"
}
