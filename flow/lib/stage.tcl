source [file dirname [file normalize [info script]]]/asap7.tcl

proc load_libraries {} {
  global asap7_dir
  source $asap7_dir/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [asap7_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {name} {
  global build_dir
  load_libraries
  read_db $build_dir/$name.odb
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc read_constraints {} {
  global asap7_dir asap7_dont_use_flow sdc_func min_routing_layer max_routing_layer
  source $asap7_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set_dont_use $asap7_dont_use_flow
  read_sdc $sdc_func
  # scan_en is left free in the flow, so that shift paths are timed and repaired in the same session.
  # it changes only between shift cycles and is constant in both signoff modes, so its own setup is not timed here.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# cell counts by kind, logic without buffers and ties
proc cell_counts {} {
  set counts [dict create total 0 logic 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 taps 0 slvt 0 area 0.0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts total
    dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    } elseif {[string match TIE* $name]} {
      dict incr counts ties
    } else {
      dict incr counts logic
      if {[string match INV* $name]} { dict incr counts inverters }
      if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
      if {[string match SDF* $name]} { dict incr counts scan_flops }
      if {[string match ICG* $name]} { dict incr counts clock_gates }
    }
  }
  return $counts
}

proc core_box {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
}

proc die_box {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

proc report_cells {file} {
  set counts [cell_counts]
  set out [open $file a]
  puts $out "cells         [dict get $counts total] (ceiling 54000)"
  puts $out "logic cells   [dict get $counts logic] (buffers [dict get $counts buffers], ties [dict get $counts ties] aside)"
  puts $out "flops         [dict get $counts flops] (scan [dict get $counts scan_flops])"
  puts $out "clock gates   [dict get $counts clock_gates]"
  puts $out "inverters     [dict get $counts inverters]"
  puts $out [format "slvt          %d (%.1f%% of cells, limit 35%%)" [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
  puts $out [format "cell area     %.1f um2" [dict get $counts area]]
  puts $out "taps          [dict get $counts taps]"
  close $out
}

proc report_floorplan {file} {
  lassign [die_box] dx0 dy0 dx1 dy1
  lassign [core_box] cx0 cy0 cx1 cy1
  set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  set used 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set out [open $file a]
  puts $out [format "die           %.3f x %.3f um (aspect %.3f)" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] \
    [expr {($dx1 - $dx0) / ($dy1 - $dy0)}]]
  puts $out [format "core          %.3f x %.3f um, %.1f um2" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $core_area]
  puts $out [format "utilization   %.1f%% (cells and taps over the core)" [expr {100.0 * $used / $core_area}]]
  close $out
}

proc report_timing_summary {file {paths 5}} {
  set out [open $file a]
  puts $out [format "setup wns     %.1f ps (SS)" [sta::worst_slack -max -corner SS]]
  puts $out [format "setup tns     %.1f ps (SS)" [sta::total_negative_slack -max -corner SS]]
  puts $out [format "hold wns      %.1f ps (FF)" [sta::worst_slack -min -corner FF]]
  close $out
  if {$paths == 0} return
  report_checks -path_delay max -group_path_count $paths -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 1 -digits 1 >> $file
}
