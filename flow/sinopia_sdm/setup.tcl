source $::env(FLOW_DIR)/lib/stage.tcl

set design sinopia_sdm
set build_dir $::env(BUILD_DIR)
set build $build_dir
set sdc_func constraints/sinopia_sdm.func.sdc
set sdc_shift constraints/sinopia_sdm.shift.sdc
set min_routing_layer M2
set max_routing_layer M7

set tile_views $::env(TILE_VIEWS)
set sram_lef $asap7_dir/lef/fakeregfile_64x64.lef
set sram_lib $asap7_dir/lib/NLDM/fakeregfile_64x64.lib

proc read_physical {} {
  global sram_lef tile_views
  foreach lef [asap7_lefs] {
    read_lef $lef
  }
  read_lef $sram_lef
  read_lef $tile_views/sdm_tile.lef
}

# kit cells and tile at SS and FF, the sram's one typical view at both
proc read_timing {} {
  global sram_lib tile_views
  load_libraries
  foreach corner {SS FF} {
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner $tile_views/sdm_tile_[string tolower $corner].lib
  }
}

# clock arrival (mean of early and late, the port budgets' measure) at the top's registers and at
# the tile clock pins, per corner, on the parasitics that stand
proc report_arrival {file title} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin by_corner} $pins {
    dict for {corner time} $by_corner { dict lappend times $corner [expr {$time * 1e12}] }
  }
  set out [open $file a]
  puts $out "\n$title"
  dict for {corner values} $times {
    set tile_pins {}
    foreach pin [get_pins -quiet g_tile*/clk] {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict for {clock by_corner} $arrival {
        if {[dict exists $by_corner $corner]} { lappend tile_pins [expr {[dict get $by_corner $corner] * 1e12}] }
      }
    }
    puts $out [format "arrival %s    top registers %d: min %.1f, mean %.1f, max %.1f ps; tile pins %d: %.1f to %.1f ps" \
      $corner [llength $values] [tcl::mathfunc::min {*}$values] [expr {[dict get $means $corner] * 1e12}] \
      [tcl::mathfunc::max {*}$values] [llength $tile_pins] [tcl::mathfunc::min {*}$tile_pins] [tcl::mathfunc::max {*}$tile_pins]]
  }
  close $out
}

# the router would run the broadcast trees up the west strip on M3, at twice the resistance of
# M5: M3 is closed there, so the long verticals climb and the port buffers keep M2 and M4.
# long top nets belong on M6 and M7, which only a layer-aware global route shows
proc close_west_strip_m3 {} {
  global min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  set tile_west [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sdm_tile"} {
      set tile_west [expr {min($tile_west, [lindex [$inst getLocation] 0])}]
    }
  }
  set_global_routing_region_adjustment [list 0 0 [expr {$tile_west / double($dbu)}] [expr {[[$block getDieArea] yMax] / double($dbu)}]] \
    -layer M3 -adjustment 1.0
}
