source flow/check/common.tcl

set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set tile_db [input_file CHECK_TILE_ODB]
set tile_spef [input_file CHECK_TILE_SPEF]
set sdc [input_file CHECK_SDC]
puts "session: tile alone, $corner"

read_corner_libraries $corner
read_db $tile_db
check_black_boxes
read_spef $tile_spef
set ::clock_tree_built 1
read_sdc $sdc

lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} { error "no register clock pin reached by a propagated clk" }
set registers [register_set $pins]
set table [open $out.clock.tmp w]
puts $table "kind\ttile\tpin\tarrival"
puts $table "mean\t-\t-\t[ps [lindex [dict values $means] 0]]"
dict for {pin corners} $pins {
  puts $table "tile\t-\t[get_full_name $pin]\t[ps [lindex [dict values $corners] 0]]"
}
set top [sta::top_instance]
puts $table "pin\t-\tclk\t[clock_pin_arrival [[[$top find_pin clk] term] net]]"
foreach port [get_ports dec_data*] {
  set pin [$top find_pin [get_full_name $port]]
  set register [register_behind [[$pin term] net] $registers]
  set register [expr {$register eq "" ? "-" : [get_full_name $register]}]
  puts $table "decision\t-\t$register\t[get_full_name $pin]"
}
close $table
file rename -force $out.clock.tmp $out.clock
