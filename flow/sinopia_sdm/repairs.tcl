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

# centre of a pin's shapes in um; a tile's scan output sits on its edge, far from the tile's centre
proc iterm_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [tree_center [[$iterm getInst] getBBox]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# each chain returns from tile 15's north end to its port on the south edge, about 1,250 um,
# through single-load repeaters. Routed, the last repeater stood up to 260 um from the port
# buffer (input slew 0.36 ns against 0.32), and in the control region's placement, where
# setup repair at placement removed 57 repeaters on these paths, two inner wires of about 290 um
# read 0.41 ns at signoff while global route's estimate passed them. So every wire of the
# return, from the port buffer back to the tile's pin, longer than limit is split by repeaters
# at even steps, whatever the estimate says
proc repeat_scan_returns {limit buffer_cell prefix report} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    regexp {\[(\d+)\\?\]} [$bterm getName] -> chain
    set sink [[port_buffer $bterm] findITerm A]
    set added 0
    for {set step 0} {$step < 100} {incr step} {
      set net [$sink getNet]
      set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
      if {$loads != 1} { error "scan return [$bterm getName]: net [$net getName] has $loads loads" }
      set driver_iterm {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver_iterm $iterm }
      }
      if {$driver_iterm eq ""} { error "scan return [$bterm getName]: net [$net getName] has no driver" }
      lassign [iterm_center $driver_iterm] dx dy
      lassign [iterm_center $sink] sx sy
      set length [expr {abs($dx - $sx) + abs($dy - $sy)}]
      set driver [$driver_iterm getInst]
      if {$length > $limit} {
        # the repeater nearest the sink first, one step of length / n from it; the rest of the
        # wire is split on the next turn
        set n [expr {int(ceil($length / $limit))}]
        set name ${prefix}_${chain}_$added
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
          -location [list [expr {$sx + ($dx - $sx) / $n}] [expr {$sy + ($dy - $sy) / $n}]] \
          -buffer_name $name -net_name ${prefix}_net_${chain}_$added
        # the new repeater now drives the sink (insert_buffer may add a number to the name)
        set repeater [net_driver [$sink getNet]]
        if {[$repeater getName] eq [$driver getName]} { error "scan return [$bterm getName]: no repeater on [$net getName]" }
        puts $report [format "scan return %s: %.0f um from %s to %s, repeater %s at 1/%d of it" \
          [$bterm getName] $length [$driver getName] [[$sink getInst] getName] [$repeater getName] $n]
        set sink [$repeater findITerm A]
        incr added
        continue
      }
      if {[[$driver getMaster] isBlock]} break
      set sink [$driver findITerm A]
      if {$sink eq "NULL"} { error "scan return [$bterm getName]: [$driver getName] is not a buffer" }
    }
    if {![[$driver getMaster] isBlock]} { error "scan return [$bterm getName]: no tile within 100 wires" }
    puts $report "scan return [$bterm getName]: $added repeaters added, reaches [$driver getName]"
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
