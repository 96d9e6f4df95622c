source [file dirname [file normalize [info script]]]/../lib/asap7.tcl

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    error "$variable: $path is missing"
  }
  return $path
}

proc read_corner_libraries {corner} {
  foreach lib [asap7_libs $corner] {
    read_liberty $lib
  }
}

# the top with every tile by the netlist and SPEF given, the sram by its only view, which is typical;
# in shift mode the clock gates are released ahead of the constraints (release_clock_gates). returns the tiles
proc read_flat_design {corner mode top_netlist top_spef tile_netlist tile_spef} {
  set start [clock seconds]
  read_corner_libraries $corner
  read_liberty $::asap7_dir/lib/NLDM/fakeregfile_64x64.lib
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design sinopia_sdm
  check_black_boxes
  set tiles [tile_instances]
  puts "linked: [sta::network_leaf_instance_count] leaf cells, [expr {[clock seconds] - $start}] s"
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  puts "parasitics: [expr {[clock seconds] - $start}] s"
  if {$mode eq "shift"} {
    puts "clock gates released: [release_clock_gates]"
  }
  return $tiles
}

# every leaf cell must have a timing view, except taps, fill and decaps
proc check_black_boxes {} {
  set missing {}
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    set inst [$instances next]
    if {[$inst liberty_cell] ne "NULL"} continue
    set name [[$inst cell] name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr missing $name
    }
  }
  $instances finish
  if {[dict size $missing]} {
    error "cells without a timing view: $missing"
  }
}

proc tile_instances {} {
  set tiles [get_cells -quiet -filter "ref_name == sdm_tile" *]
  set names [lsort -dictionary [lmap tile $tiles { get_full_name $tile }]]
  set expected {}
  for {set k 0} {$k < 16} {incr k} {
    lappend expected "g_tile\[$k\].u_tile"
  }
  if {$names ne [lsort -dictionary $expected]} {
    error "expected the tiles $expected, found [llength $names]: $names"
  }
  return $tiles
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# property values come in ps, with INF where no path is constrained
proc property_ps {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

proc arrival_ps {pin side} {
  set best ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path $vertex $side]
    if {$path eq "NULL"} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} { set best $time }
  }
  return $best
}

proc extreme {values side} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} { return "" }
  return [format %.2f [tcl::mathfunc::$side {*}$values]]
}

proc leaf_pins {net} {
  set found {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf]} { lappend found $pin }
  }
  $pins finish
  return $found
}

# the loads that time a tile pin: inside the tile behind an input, outside it behind an output
proc boundary_loads {pin} {
  set tile [get_full_name [$pin instance]]/
  set loads {}
  if {[get_property $pin direction] eq "input"} {
    foreach load [leaf_pins [[$pin term] net]] {
      if {[$load is_load]} { lappend loads $load }
    }
  } else {
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {!([$other is_leaf] || [$other is_top_level_port]) || ![$other is_load]} continue
      if {[string first $tile [get_full_name $other]] == 0} continue
      lappend loads $other
    }
    $pins finish
  }
  return $loads
}

# worst setup and hold slack and the arrival window at each tile pin but the clock, in ps.
# in the flat design a pin takes the worst of its boundary loads; on a macro it is timed itself.
# the slacks are taken with reconvergence pessimism removal off. a pin's slack inside a tile is
# the endpoint's required time less the pin's arrival, and that required time carries the credit
# of whichever path set it (at ctl_valid of tile 5, 76.5 ps from the tile's own reset register,
# where the path through the pin earns 28.4). both sessions find the same common pins in the
# top's tree, so the difference between them is the same with the credit or without it
proc write_tile_pins {file tiles} {
  set crpr [sta::crpr_enabled]
  sta::set_crpr_enabled 0
  set out [open $file.tmp w]
  puts $out "pin\tdirection\tloads\tsetup\thold\tarrival_max\tarrival_min"
  foreach tile $tiles {
    set pins [$tile pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin port_name] eq "clk" || [$pin is_pwr_gnd]} continue
      set direction [get_property $pin direction]
      if {[$pin is_hierarchical]} {
        set points [boundary_loads $pin]
        set loads [llength $points]
      } else {
        set points [list $pin]
        set loads [expr {$direction eq "output" ? [llength [boundary_loads $pin]] : "-"}]
      }
      set row [list [get_full_name $pin] $direction $loads]
      lappend row [extreme [lmap point $points { property_ps $point slack_max }] min]
      lappend row [extreme [lmap point $points { property_ps $point slack_min }] min]
      lappend row [extreme [lmap point $points { arrival_ps $point max }] max]
      lappend row [extreme [lmap point $points { arrival_ps $point min }] min]
      puts $out [join $row \t]
    }
    $pins finish
  }
  close $out
  file rename -force $file.tmp $file
  sta::set_crpr_enabled $crpr
}

# the kit's clock gate has no rising arc from CLK to GCLK while SE is held at 1, so in shift mode
# the timer would stop the clock at every gate and leave the registers behind it untimed. each
# gate's SE is held at 0 instead: with its enable free the gate keeps its unconditional arc and
# passes both edges, as the cell does with SE high. scan_en's constant then meets these pins at
# every gate, so that warning (STA-1521) is switched off; the SDCs hold no other inner pin
proc release_clock_gates {} {
  set pins {}
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    set inst [$instances next]
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && [string match ICG* [$cell name]]} { lappend pins [$inst find_pin SE] }
  }
  $instances finish
  if {![llength $pins]} { error "no clock gate found" }
  sta::suppress_msg_id 1521
  set_case_analysis 0 $pins
  return [llength $pins]
}

proc drives_load {driver} {
  set found 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {([$pin is_leaf] || [$pin is_top_level_port]) && [$pin is_load]} { set found 1 }
  }
  $pins finish
  return $found
}

# drivers without parasitics, leaving out outputs that drive nothing (the tree's dummy loads)
proc unannotated_drivers {file} {
  report_parasitic_annotation -report_unannotated > $file
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set counts {}
  set section ""
  foreach line $lines {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      dict set counts $section 0
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name] || $section eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [[sta::top_instance] find_pin $name] }
    if {$pin eq "NULL"} { error "unannotated driver $name not found" }
    if {$section eq "unannotated" && ![drives_load $pin]} continue
    dict incr counts $section
  }
  if {[dict size $counts] != 2} { error "no driver counts in the parasitic annotation report" }
  return $counts
}

proc write_timing_summary {file} {
  set counts [unannotated_drivers $file.annotation]
  set out [open $file.tmp w]
  puts $out "setup_wns\t[ps [sta::worst_slack_cmd max]]"
  puts $out "setup_tns\t[ps [sta::total_negative_slack_cmd max]]"
  puts $out "hold_wns\t[ps [sta::worst_slack_cmd min]]"
  puts $out "hold_tns\t[ps [sta::total_negative_slack_cmd min]]"
  puts $out "unannotated_drivers\t[dict get $counts unannotated]"
  puts $out "partially_annotated_drivers\t[dict get $counts {partially unannotated}]"
  puts $out "mean_arrival\t[format %.2f [mean_clock_arrival clk]]"
  close $out
  file rename -force $file.tmp $file
}

proc register_set {pins} {
  set registers {}
  dict for {pin corners} $pins {
    dict set registers [get_full_name [$pin instance]] $pin
  }
  return $registers
}

# the register behind a decision pin, through buffers and inverters; empty if logic intervenes
proc register_behind {net registers} {
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [leaf_pins $net] {
      if {[$pin is_driver]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver instance]
    set name [get_full_name $inst]
    if {[dict exists $registers $name]} { return [dict get $registers $name] }
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} { return "" }
    set net "NULL"
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_property $pin direction] eq "input"} { set net [$pin net] }
    }
    $pins finish
  }
  return ""
}

# mean of early and late arrival, the measure that the port budgets use
proc clock_arrival_ps {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $arrivals]} { return "" }
  return [ps [lindex [dict values [lindex [dict values $arrivals] 0]] 0]]
}

# the clock cells right behind a clock pin stand for the pin
proc clock_pin_arrival {net} {
  set times {}
  foreach pin [leaf_pins $net] {
    if {[$pin is_load]} { lappend times [clock_arrival_ps $pin] }
  }
  return [extreme $times min]
}
