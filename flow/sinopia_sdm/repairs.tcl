# repairs on the scan ports, shared by placement and the ECO stage

proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] ne "NULL" && [[[$iterm getInst] getMaster] getName] ne "sdm_tile"} { return [$iterm getInst] }
  }
  error "[$bterm getName] has no port buffer"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver"
}

# the last repeater of a chain's return stood up to 260 um from the port buffer, whose
# input slew then read 0.36 ns against 0.32 after routing: a longer last wire than
# limit gets a repeater at its middle
proc repeat_scan_returns {limit buffer_cell prefix report} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set port_buffer [port_buffer $bterm]
    set net [[$port_buffer findITerm A] getNet]
    set driver [net_driver $net]
    lassign [tree_center [$driver getBBox]] dx dy
    lassign [tree_center [$port_buffer getBBox]] px py
    set length [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$length <= $limit} continue
    regexp {\[(\d+)\\?\]} [$bterm getName] -> chain
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
      -location [list [expr {($dx + $px) / 2}] [expr {($dy + $py) / 2}]] \
      -buffer_name ${prefix}_$chain -net_name ${prefix}_net_$chain
    puts $report [format "scan return %s: %.0f um from %s to %s, repeater at its middle" \
      [$bterm getName] $length [$driver getName] [$port_buffer getName]]
  }
}

# a buffer after each scan input's port buffer: the hold check at FF missed by 1.9 ps from
# scan_in[7] to the first flop of its chain, where the flow's estimate had 10 ps to spare
proc buffer_scan_inputs {buffer_cell report} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set port_buffer [port_buffer $bterm]
    set net [[$port_buffer findITerm Y] getNet]
    regexp {\[(\d+)\\?\]} [$bterm getName] -> chain
    lassign [tree_center [$port_buffer getBBox]] px py
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location [list $px [expr {$py + 0.54}]] \
      -buffer_name scan_input_$chain -net_name scan_input_net_$chain
    puts $report "scan input [$bterm getName]: buffer after [$port_buffer getName]"
  }
}
