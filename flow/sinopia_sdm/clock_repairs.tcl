# clock repairs below the control section's tree, once it is built and parasitics are estimated

set clock_repair_buffer [asap7_cell BUFx12f SL]

# a few east-strip flops hang on leaves inside the control section, whose wire around tile 0
# gave them 119 ps of clock slew at TT against 60: such a leaf's east-strip sinks get a
# buffer beside them
set tile_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile"} { set tile_east [expr {max($tile_east, [[$inst getBBox] xMax])}] }
}
set east_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getBBox] xMin] >= $tile_east} continue
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set sink [sta::sta_to_db_inst [$pin instance]]
    if {[[$sink getBBox] xMin] < $tile_east} continue
    lappend pins $pin
    lassign [tree_center [$sink getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {![llength $pins]} continue
  set count [llength $pins]
  insert_buffer -load_pins $pins -buffer_cell $clock_repair_buffer \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    -buffer_name east_clock_$east_buffers -net_name east_clock_net_$east_buffers
  puts "clock repair: east_clock_$east_buffers for $count sinks of [$inst getName]"
  incr east_buffers
}

# a port register that the tree clocks well ahead of the mean fails signoff's port skew
# (visited[37]_reg 49.9 ps early at SS against 47.05), so each one 40 ps early gets a
# clock buffer of its own
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name arrivals means
set mean [dict get $means SS]
set port_registers {}
set visited {}
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk scan_en}} continue
  lappend queue [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net direction
  if {$net eq "NULL" || [dict exists $visited [$net getId],$direction]} continue
  dict set visited [$net getId],$direction 1
  foreach iterm [$net getITerms] {
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      dict set port_registers [$inst getName] 1
      continue
    }
    foreach next [$inst getITerms] {
      if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
        lappend queue [list [$next getNet] $direction]
      }
    }
  }
}
set early_buffers 0
dict for {pin by_corner} $arrivals {
  set inst [$pin instance]
  if {![dict exists $port_registers [[sta::sta_to_db_inst $inst] getName]]} continue
  set early [expr {($mean - [dict get $by_corner SS]) * 1e12}]
  if {$early < 40.0} continue
  lassign [tree_center [[sta::sta_to_db_inst $inst] getBBox]] x y
  insert_buffer -load_pins [list $pin] -buffer_cell $clock_repair_buffer -location [list $x $y] \
    -buffer_name early_clock_$early_buffers -net_name early_clock_net_$early_buffers
  puts [format "clock repair: early_clock_%d for %s, %.1f ps before the mean at SS" $early_buffers [get_full_name $inst] $early]
  incr early_buffers
}
puts "clock repair: [dict size $port_registers] port registers, $east_buffers east-strip and $early_buffers early-register buffers"
