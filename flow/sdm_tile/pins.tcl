# bus[a:b] expands to its bits, "-" is an empty slot
proc expand_pins {names} {
  set pins {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend pins "$bus\[$bit\]"
      }
    } else {
      lappend pins $name
    }
  }
  return $pins
}

proc bus_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> name bit] && $name eq $bus} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# track positions of a layer along x or y, in um
proc tracks {layer axis} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [lmap position $positions {expr {double($position) / $dbu}}]
}

proc snap_to_track {layer axis value} {
  set best ""
  foreach track [tracks $layer $axis] {
    if {$best eq "" || abs($track - $value) < abs($best - $value)} { set best $track }
  }
  return $best
}

# pins lie inside the die, centered on a track, reaching the edge
proc place_side_pin {name layer x y} {
  global die_x0 die_y0 die_x1 die_y1
  set length 0.24
  set width 0.024
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set x [expr {$x <= $die_x0 ? $die_x0 + $length / 2 : $die_x1 - $length / 2}]
    set y [snap_to_track $layer y $y]
    set size [list $length $width]
  } else {
    set x [snap_to_track $layer x $x]
    set y [expr {$y <= $die_y0 ? $die_y0 + $length / 2 : $die_y1 - $length / 2}]
    set size [list $width $length]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# west edge, fixed offsets from the south edge
set slot 0
foreach name [expand_pins $west_pin_order] {
  if {$name ne "-"} {
    set y [expr {$west_pin_first + $slot * $west_pin_pitch}]
    if {$y > $die_y1 - 1} {
      error "west pin $name at $y um falls outside the die"
    }
    place_side_pin $name $pin_layer_side $die_x0 $y
  }
  incr slot
}

# east edge, llr bits in order over the core height
set llr [bus_bits llr_data]
set pitch [expr {($core_y1 - $core_y0 - 2.0) / ([llength $llr] - 1)}]
for {set bit 0} {$bit < [llength $llr]} {incr bit} {
  place_side_pin [lindex $llr $bit] $pin_layer_side $die_x1 [expr {$core_y0 + 1.0 + $bit * $pitch}]
}

# north and south slots on M5 tracks, clear of the supply straps
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepouts {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer_edge} continue
      lappend keepouts [list [expr {double([$box xMin]) / $dbu - $strap_clearance}] \
        [expr {double([$box xMax]) / $dbu + $strap_clearance}]]
    }
  }
}
set every [expr {round($edge_pin_pitch / ([lindex [tracks $pin_layer_edge x] 1] - [lindex [tracks $pin_layer_edge x] 0]))}]
set slots {}
set index 0
foreach x [tracks $pin_layer_edge x] {
  if {$x > $core_x0 && $x < $core_x1 && [incr index] % $every == 0} {
    set free 1
    foreach keepout $keepouts {
      if {$x > [lindex $keepout 0] && $x < [lindex $keepout 1]} { set free 0 }
    }
    if {$free} { lappend slots $x }
  }
}
set used {}

proc take_slot {x} {
  global slots used
  set best ""
  foreach slot $slots {
    if {$slot in $used} continue
    if {$best eq "" || abs($slot - $x) < abs($best - $x)} { set best $slot }
  }
  lappend used $best
  return $best
}

# partner pins share x, so stacked tiles connect straight across the channel
proc place_partners {north south x} {
  global pin_layer_edge die_y0 die_y1
  place_side_pin $north $pin_layer_edge $x $die_y1
  place_side_pin $south $pin_layer_edge $x $die_y0
}

# scan pins at the middle of each chain's band
set core_width [expr {$core_x1 - $core_x0}]
for {set k 0} {$k < $scan_chains} {incr k} {
  set x [take_slot [expr {$core_x0 + ($k + 0.5) * $core_width / $scan_chains}]]
  place_partners "scan_out\[$k\]" "scan_in\[$k\]" $x
}

# a group spreads evenly over its share of the width
proc place_group {north south span} {
  global slots used core_x0 core_width
  set low [expr {$core_x0 + [lindex $span 0] * $core_width}]
  set high [expr {$core_x0 + [lindex $span 1] * $core_width}]
  set free [lmap slot $slots {expr {$slot >= $low && $slot <= $high && $slot ni $used ? $slot : [continue]}}]
  set count [llength $north]
  if {[llength $free] < $count} {
    error "[llength $free] free slots in $span for $count pins"
  }
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $free [expr {$count > 1 ? round($i * ([llength $free] - 1.0) / ($count - 1)) : 0}]]
    lappend used $x
    place_partners [lindex $north $i] [lindex $south $i] $x
  }
}

# load chain and partial sums
set ld_north [concat ld_out_valid [bus_bits ld_out_addr] [bus_bits ld_out_data]]
set ld_south [concat ld_in_valid [bus_bits ld_in_addr] [bus_bits ld_in_data]]
place_group $ld_north $ld_south $ld_pin_span

set ps_north {}
set ps_south {}
foreach sum {a a2 p2 d2 y2} {
  lappend ps_north {*}[bus_bits ps_in_sum_$sum]
  lappend ps_south {*}[bus_bits ps_out_sum_$sum]
}
place_group $ps_north $ps_south $ps_pin_span
