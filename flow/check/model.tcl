source flow/check/common.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
set top_db [input_file CHECK_TOP_ODB]
set top_spef [input_file CHECK_TOP_SPEF]
set tile_lib [input_file CHECK_TILE_LIB]
set sdc [input_file CHECK_SDC]
puts "session: tiles as macros, $mode, $corner"

# the top's database, as signoff times it, so that macros stay out of the mean clock arrival
read_corner_libraries $corner
read_liberty $asap7_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $tile_lib
read_db $top_db
check_black_boxes
set tiles [tile_instances]

read_spef $top_spef

# clock gates released ahead of the constraints, so that the port budgets' reference is chosen among all registers
if {$mode eq "shift"} {
  puts "clock gates released: [release_clock_gates]"
}

set ::clock_tree_built 1
read_sdc $sdc

write_timing_summary $out.summary
write_tile_pins $out.pins $tiles
