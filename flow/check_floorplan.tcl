source flow/sdm_tile/setup.tcl

set failures 0
proc verdict {ok item detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
if {![file exists $db_file]} {
  puts "FAIL  database $db_file is missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# top level: every register of the control section lies in the section, below tile 0
if {[$block getName] eq "sinopia_sdm"} {
  set section_top ""
  set tiles 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdm_tile"} continue
    incr tiles
    set y [[$inst getBBox] yMin]
    if {$section_top eq "" || $y < $section_top} { set section_top $y }
  }
  verdict [expr {$tiles == 16}] "tiles" "$tiles tiles placed"
  if {$tiles == 0} { set section_top [[$block getCoreArea] yMin] }
  set core [$block getCoreArea]
  set registers 0
  set outside {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    incr registers
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
        || [$box yMin] < [$core yMin] || [$box yMax] > $section_top} {
      lappend outside [format "%s at (%.1f, %.1f)" [$inst getName] [um [$box xMin]] [um [$box yMin]]]
    }
  }
  verdict [expr {$registers > 0 && [llength $outside] == 0}] "control registers" \
    [format "%d registers, %d outside the control section (y below %.2f um): %s" \
      $registers [llength $outside] [um $section_top] [join [lrange $outside 0 4] {, }]]
  if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
  }
  puts "floorplan check: passed"
  exit
}

# settings against the targets
verdict [expr {$core_utilization == 0.58}] "setting utilization" "core_utilization $core_utilization, target 0.58"
verdict [expr {$die_aspect == 2.0}] "setting aspect" "die_aspect $die_aspect, target 2"
verdict [expr {$max_routing_layer eq "M5" && [[$tech findLayer $min_routing_layer] getRoutingLevel] >= 1}] \
  "setting layers" "signal and clock routing $min_routing_layer to $max_routing_layer, target within M1 to M5"
verdict [expr {$scan_chains == 8}] "setting chains" "$scan_chains chains, target 8"

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 2.0) <= 0.01}] "die aspect" [format "%.3f x %.3f um, %.4f" [um [$die dx]] [um [$die dy]] $aspect]
set start [odb::dbDoubleProperty_find $block start_utilization]
if {$start eq "NULL"} {
  verdict 0 "start utilization" "not recorded by the floorplan"
} else {
  set start [$start getValue]
  verdict [expr {abs($start - 0.58) <= 0.01}] "start utilization" [format "%.2f%%, target 58%% within 1 point" [expr {100 * $start}]]
}
set area 0.0
set unplaced 0
set macros 0
set misoriented {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master isBlock]} {
    incr macros
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend misoriented [$inst getName] }
  }
}
set used [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {$used >= 0.58 && $used <= 0.70}] "placed utilization" [format "%.2f%% of the core, cells and taps, allowed 58%% to 70%%" [expr {100 * $used}]]
verdict [expr {$unplaced == 0}] "placement" "$unplaced instances unplaced"
verdict [expr {[llength $misoriented] == 0}] "macro orientation" "$macros macros, misoriented: [join $misoriented]"

# supply straps
set straps {}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      dict set supply_layers $layer 1
      if {$layer eq $strap_layer} { lappend straps [list [$box xMin] [$box xMax]] }
    }
  }
}
set missing [lmap layer [list M1 M2 $strap_layer] {expr {[dict exists $supply_layers $layer] ? [continue] : $layer}}]
verdict [expr {[llength $straps] > 0 && [llength $missing] == 0}] \
  "supply grid" "rails and straps on [lsort [dict keys $supply_layers]], [llength $straps] straps on $strap_layer; missing: [join $missing]"

set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set count 0
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $strap_layer} { incr count }
      }
    }
  }
  lappend supply_pins "$name $count"
  if {$count == 0} { set supply_ok 0 }
}
verdict [expr {![info exists supply_ok]}] "supply pins" "pins on $strap_layer: [join $supply_pins {, }]"

# pin sides, layers and order
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { return {} }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} { return {} }
  set box [lindex $boxes 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_side {layer x0 y0 x1 y1} {
  set die [[ord::get_db_block] getDieArea]
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  if {$y0 == [$die yMin]} { return south }
  if {$y1 == [$die yMax]} { return north }
  return inside
}

set west_ports {sym_data* dec_data* clk rst_n scan_en tile_id* ctl_*}
set expected [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach pattern $west_ports { if {[string match $pattern $name]} { set side west } }
  if {[string match llr_data* $name]} { set side east }
  if {[regexp {^(ps_in_|ld_out_|scan_out)} $name]} { set side north }
  if {[regexp {^(ps_out_|ld_in_|scan_in)} $name]} { set side south }
  dict set expected $name $side
}

set wrong {}
set position [dict create]
dict for {name side} $expected {
  set box [pin_box [$block findBTerm $name]]
  if {$box eq ""} { lappend wrong "$name (not one pin)"; continue }
  lassign $box layer x0 y0 x1 y1
  set layer_wanted [expr {$side in {west east} ? $pin_layer_side : $pin_layer_edge}]
  set found [pin_side {*}$box]
  if {$side eq "" || $found ne $side || $layer ne $layer_wanted} {
    lappend wrong "$name ($found $layer, wanted [expr {$side eq "" ? "a known port" : "$side $layer_wanted"}])"
  }
  dict set position $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $x1]
}
verdict [expr {[llength $wrong] == 0}] "pin sides and layers" "[dict size $expected] signal pins; wrong: [join [lrange $wrong 0 9] {, }]"

# west offsets follow the settings in every tile
set slot 0
set moved {}
foreach entry $west_pin_order {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
  } else {
    set names [list $entry]
  }
  foreach name $names {
    if {$name ne "-"} {
      set wanted [expr {round(($west_pin_first + $slot * $west_pin_pitch) * $dbu)}]
      if {![dict exists $position $name] || [lindex [dict get $position $name] 1] != $wanted} {
        lappend moved $name
      }
    }
    incr slot
  }
}
verdict [expr {[llength $moved] == 0}] "west offsets" "first $west_pin_first um, pitch $west_pin_pitch um; off: [join $moved {, }]"

set previous -1
set disorder {}
for {set bit 0} {[dict exists $position "llr_data\[$bit\]"]} {incr bit} {
  set y [lindex [dict get $position "llr_data\[$bit\]"] 1]
  if {$y <= $previous} { lappend disorder $bit }
  set previous $y
}
verdict [expr {$bit == 72 && [llength $disorder] == 0}] "east order" "$bit llr bits south to north; out of order: [join $disorder {, }]"

# partners share x, so stacked tiles meet across the channel
set unpaired {}
set pairs 0
dict for {name side} $expected {
  if {$side ne "north"} continue
  set partner [string map {ps_in_ ps_out_ ld_out_ ld_in_ scan_out scan_in} $name]
  incr pairs
  if {![dict exists $position $partner] || ![dict exists $position $name] \
      || [lindex [dict get $position $name] 0] != [lindex [dict get $position $partner] 0]} {
    lappend unpaired "$name/$partner"
  }
}
verdict [expr {[llength $unpaired] == 0 && $pairs == 244}] "north-south partners" "$pairs pairs; apart: [join $unpaired {, }]"

set spacing [[$tech findLayer $pin_layer_edge] getSpacing]
set blocked {}
dict for {name side} $expected {
  if {$side ni {north south} || ![dict exists $position $name]} continue
  lassign [dict get $position $name] x y x0 x1
  foreach strap $straps {
    if {$x1 + $spacing > [lindex $strap 0] && $x0 - $spacing < [lindex $strap 1]} { lappend blocked $name; break }
  }
}
verdict [expr {[llength $blocked] == 0}] "pins clear of straps" "[llength $blocked] pins on $pin_layer_edge within spacing of a strap: [join [lrange $blocked 0 9] {, }]"

# no signal shape above the top routing layer
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
foreach layer [dict keys $supply_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { lappend high "supply on $layer" }
}
verdict [expr {[llength $high] == 0}] "layers used" "nothing above $max_routing_layer: [join $high {, }]"

# scan chains, followed through repair buffers
proc buffered_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        lappend sinks [list [[$iterm getMTerm] getName] $inst]
      }
    }
  }
  return $sinks
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
set chained 0
set broken {}
set lengths {}
for {set k 0} {$k < 8} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend broken "scan_in\[$k\] unconnected"; continue }
  set net [$bterm getNet]
  set length 0
  set first ""
  set last ""
  set end ""
  while {1} {
    set sinks [buffered_sinks $net]
    set next [lsearch -all -inline -index 0 $sinks SI]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $next] == 1 && [llength $ports] == 0} {
      set inst [lindex $next 0 1]
      if {$first eq ""} { set first $inst }
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || $length > $flops} break
    } else {
      if {[llength $next] == 0 && [llength $ports] == 1} { set end [lindex $ports 0 1] }
      break
    }
  }
  if {$end ne "scan_out\[$k\]"} {
    lappend broken "chain $k stops after $length flops"
    continue
  }
  set north [expr {[[$last getBBox] yMin] > [[$first getBBox] yMin]}]
  if {!$north} { lappend broken "chain $k does not run south to north" }
  lappend lengths $length
  incr chained $length
}
verdict [expr {[llength $broken] == 0 && $chained == $flops}] "scan chains" \
  "lengths $lengths, $chained of $flops scan flops chained; [join $broken {, }]"

# the clock gates' test enables hang on scan_en too, so only the scan flops' own pins count
set enabled {}
foreach sink [lsearch -all -inline -index 0 [buffered_sinks [[$block findBTerm scan_en] getNet]] SE] {
  set inst [lindex $sink 1]
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend enabled [$inst getName] }
}
set enabled [llength [lsort -unique $enabled]]
verdict [expr {$enabled == $flops}] "scan enable" "$enabled of $flops scan flops with SE on scan_en"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { incr plain }
}
verdict [expr {$plain == 0}] "scan flops" "$plain flops or latches without scan"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
