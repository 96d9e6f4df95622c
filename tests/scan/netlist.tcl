# gate-level netlist of a database, without the physical-only cells
set database $::env(NETLIST_ODB)
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]

# buffers that the flow inserts can share their name with a net, which
# verilator refuses, so they get a suffix in this copy
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "netlist: $renamed instances renamed"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
