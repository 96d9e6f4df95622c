source flow/check/common.tcl

set out $::env(HANDOFF_OUT)
puts "session: the tile's interface nets"

read_corner_libraries SS
read_verilog [input_file HANDOFF_TILE_NETLIST]
link_design sdm_tile
check_black_boxes

proc port_net {port} {
  return [[[sta::get_port_pin $port] term] net]
}

# the clock network: from the clock port through buffers, inverters and clock gates to the flops
set clock_nets {}
set queue [list [port_net [get_ports clk]]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [get_full_name $net]
  if {[dict exists $clock_nets $name]} continue
  dict set clock_nets $name 1
  foreach pin [leaf_pins $net] {
    if {![$pin is_load]} continue
    set cell [[$pin instance] liberty_cell]
    set gate [string match ICG* [$cell name]]
    if {$gate ? [$pin port_name] ne "CLK" : !([$cell is_buffer] || [$cell is_inverter])} continue
    set pins [[$pin instance] pin_iterator]
    while {[$pins has_next]} {
      set output [$pins next]
      if {[$output is_driver] && [$output net] ne "NULL"} { lappend queue [$output net] }
    }
    $pins finish
  }
}

# the paths from the symbol inputs to their first registers, and from the last registers to the
# decision, llr and scan outputs, which are the only ones that reach the block's ports. The scan
# enable's nets are kept too, since its case analysis selects the flops' inputs and holds the clock
# gates open in shift mode
set cone_nets {}
set inputs [get_fanout -from [get_ports {sym_data* scan_en}] -flat]
set outputs [get_fanin -to [get_ports {dec_data* llr_data* scan_out*}] -flat]
foreach pin [concat $inputs $outputs] {
  set net [$pin net]
  if {$net ne "NULL"} { dict set cone_nets [get_full_name $net] 1 }
}
foreach port [get_ports {sym_data* scan_en dec_data* llr_data* scan_out*}] {
  dict set cone_nets [get_full_name [port_net $port]] 1
}

set file [open $out.tmp w]
foreach name [lsort -unique [concat [dict keys $clock_nets] [dict keys $cone_nets]]] {
  puts $file $name
}
close $file
file rename -force $out.tmp $out
puts "interface: [dict size $clock_nets] clock nets, [dict size $cone_nets] nets to and from the ports"
