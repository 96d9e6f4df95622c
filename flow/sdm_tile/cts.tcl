source flow/lib/stage.tcl
source flow/sdm_tile/setup.tcl

# registers behind the decision pins, through buffers and inverters
proc decision_registers {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match dec_data* [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend names [string map {\\ ""} [$inst getName]]
        break
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $names
}

# insertion delay and skew at the flops, per corner, from the mean of early and late arrival
proc report_clock_arrival {file} {
  global clock_port
  lassign [::clock_arrival::measure $clock_port] name pins means
  if {![dict size $means]} { error "no clock arrival at the registers" }
  set times {}
  dict for {pin by_corner} $pins {
    dict for {corner time} $by_corner { dict lappend times $corner [expr {$time * 1e12}] }
  }
  set decision [decision_registers]
  set out [open $file a]
  puts $out "clock sinks   [dict size $pins] register clock pins, [llength $decision] decision registers"
  dict for {corner seconds} $means {
    set values [dict get $times $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {$seconds * 1e12}]
    puts $out [format "insertion %s  min %.1f, max %.1f, mean %.1f ps, skew %.1f ps" $corner $low $high $mean [expr {$high - $low}]]
    set worst 0.0
    dict for {pin by_corner} $pins {
      if {[string map {\\ ""} [sta::get_full_name [$pin instance]]] ni $decision} continue
      set off [expr {[dict get $by_corner $corner] * 1e12 - $mean}]
      if {abs($off) > abs($worst)} { set worst $off }
    }
    puts $out [format "decision %s   farthest register %+.1f ps from the mean" $corner $worst]
  }
  close $out
  dict for {corner seconds} $means {
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
  }
}

proc report_stage {file title} {
  set out [open $file a]
  puts $out "\n$title"
  close $out
  report_timing_summary $file 0
}

open_stage place
read_constraints

set report $build_dir/cts.rpt
file delete $report

# clock wires are routed on M5, whose resistance is well under the platform's clock estimate
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

# the tree
set clock_buffer [asap7_cell BUFx12f SL]
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $report "after the tree, budgets from the ideal clock"

# port budgets count from the mean arrival at the flops, which exists only now
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage $report "after the tree, budgets from the mean arrival"

# setup at SS, then hold at both corners
set hold_margin 6
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set out [open $report a]
puts $out "\nafter repair and detailed placement"
close $out
report_clock_arrival $report
report_floorplan $report
report_cells $report
report_timing_summary $report
save_stage cts
