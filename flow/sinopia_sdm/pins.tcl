# lane ports face their tile: each bit sits at the height of the tile pin of the
# same name, so the strip buffer and wire run straight across
set pin_length 0.192
set m4 [[[ord::get_db] getTech] findLayer M4]
set m5 [[[ord::get_db] getTech] findLayer M5]
set m4_width [um [$m4 getWidth]]
set m5_width [um [$m5 getWidth]]

proc pin_center {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { error "tile has no pin $name" }
  set box [$mterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set used_west {}
set used_east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(sym_data|dec_data|llr_data)\\?\[(\d+)\\?\]$} $name -> bus index]} continue
  set tile_pins [expr {$bus eq "llr_data" ? 72 : ($bus eq "sym_data" ? 32 : 12)}]
  set lane [expr {$index / $tile_pins}]
  set bit [expr {$index % $tile_pins}]
  set tile [lindex $tiles $lane]
  lassign [pin_center $tile_master "$bus\[$bit\]"] px py
  set y [expr {$py + [um [lindex [$tile getLocation] 1]]}]
  if {$bus eq "llr_data"} {
    set x $die_width
    lappend used_east $y
  } else {
    set x 0
    lappend used_west $y
  }
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $pin_length $m4_width] -force_to_die_boundary
}

# lane-0 controls on free M4 tracks near the foot of tile 0
proc free_heights {count start used} {
  set found {}
  set y $start
  while {[llength $found] < $count} {
    set clear 1
    foreach other $used {
      if {abs($other - $y) < 0.3} { set clear 0; break }
    }
    if {$clear} { lappend found $y }
    set y [expr {$y + 0.384}]
  }
  return $found
}
set foot [expr {$tile0_y + 0.5}]
foreach name {sym_valid sym_ovh sym_sof dec_valid} y [free_heights 4 $foot $used_west] {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size [list $pin_length $m4_width] -force_to_die_boundary
}
foreach name {llr_valid llr_resp} y [free_heights 2 $foot $used_east] {
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size [list $pin_length $m4_width] -force_to_die_boundary
}

# south edge: clock, reset, scan enable and scan returns under the west strip,
# scan inputs under the control section
set x [expr {$core_margin_x + 1.0}]
foreach name {scan_out[0] scan_out[1] scan_out[2] scan_out[3] clk scan_out[4] scan_out[5] scan_out[6] scan_out[7] rst_n scan_en} {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [list $m5_width $pin_length] -force_to_die_boundary
  set x [expr {$x + 0.672}]
}
set x [expr {$tile_x + 20.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0] -pin_size [list $m5_width $pin_length] -force_to_die_boundary
  set x [expr {$x + 0.672}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
}
