source flow/check/common.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
set top_netlist [input_file CHECK_TOP_NETLIST]
set top_spef [input_file CHECK_TOP_SPEF]
set tile_netlist [input_file CHECK_TILE_NETLIST]
set tile_spef [input_file CHECK_TILE_SPEF]
set sdc [input_file CHECK_SDC]
puts "session: flat, $mode, $corner"
set start [clock seconds]

# no tile liberty is read, so every instance links to the tile's own netlist
set tiles [read_flat_design $corner $mode $top_netlist $top_spef $tile_netlist $tile_spef]

# clocks propagated, port budgets from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $sdc
puts "constraints: [expr {[clock seconds] - $start}] s"

write_timing_summary $out.summary
set paths $out.paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay max -to [get_ports dec_data*] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
puts "timing: [expr {[clock seconds] - $start}] s"

write_tile_pins $out.pins $tiles
puts "tile pins: [expr {[clock seconds] - $start}] s"

# arrival at every register clock pin, at each tile's clock pin and its decision registers
if {$mode eq "func"} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $pins]} { error "no register clock pin reached by a propagated clk" }
  set registers [register_set $pins]
  set table [open $out.clock.tmp w]
  puts $table "kind\ttile\tpin\tarrival"
  puts $table "mean\t-\t-\t[ps [lindex [dict values $means] 0]]"
  dict for {pin corners} $pins {
    set label [get_full_name $pin]
    if {[[[$pin instance] cell] name] eq "fakeregfile_64x64"} continue
    set kind [expr {[regexp {^g_tile\[(\d+)\]\.u_tile/} $label -> k] ? "tile\t$k" : "top\t-"}]
    puts $table "$kind\t$label\t[ps [lindex [dict values $corners] 0]]"
  }

  # both clock pins of each sram, though only the read clock launches data
  foreach sram [get_cells -filter "ref_name == fakeregfile_64x64" *] {
    set sram_pins [$sram pin_iterator]
    while {[$sram_pins has_next]} {
      set pin [$sram_pins next]
      if {[sta::is_clock $pin]} {
        puts $table "sram\t-\t[get_full_name $pin]\t[clock_arrival_ps $pin]"
      }
    }
    $sram_pins finish
  }
  foreach tile $tiles {
    regexp {^g_tile\[(\d+)\]} [get_full_name $tile] -> k
    set clock_pin [$tile find_pin clk]
    puts $table "pin\t$k\t[get_full_name $clock_pin]\t[clock_pin_arrival [[$clock_pin term] net]]"
    set tile_pins [$tile pin_iterator]
    while {[$tile_pins has_next]} {
      set pin [$tile_pins next]
      if {![string match dec_data* [$pin port_name]]} continue
      set register [register_behind [[$pin term] net] $registers]
      set register [expr {$register eq "" ? "-" : [get_full_name $register]}]
      puts $table "decision\t$k\t$register\t[get_full_name $pin]"
    }
    $tile_pins finish
  }
  close $table
  file rename -force $out.clock.tmp $out.clock
  puts "clock arrivals: [expr {[clock seconds] - $start}] s"
}
