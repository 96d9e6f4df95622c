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
