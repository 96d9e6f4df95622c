source flow/check/common.tcl
source flow/handoff/sdc.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set netlist [input_file HANDOFF_TOP_NETLIST]
set view [input_file HANDOFF_TOP_LIB]
set sdc [input_file HANDOFF_SDC]
puts "session: block by its view, $mode, $corner"

# the sram's view only gives its lib cell to the constraints' derates
read_corner_libraries $corner
read_liberty $asap7_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $view

# a host design with the block's own ports around one instance of the view, so that the
# block's standalone constraints apply to it unchanged
set in [open $netlist]
set declarations {}
set names {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations " $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $in
if {![llength $names]} { error "$netlist: no port declarations before the first wire" }
set host $out.host.v
set file [open $host w]
puts $file "module sinopia_sdm_host ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file " sinopia_sdm u_sdm ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file

read_verilog $host
link_design sinopia_sdm_host
check_black_boxes
read_sdc $sdc

write_port_table $out.ports
