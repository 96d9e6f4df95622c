# worst setup and hold slack and the arrival window at every port but the clock, in ps. A port held
# by case analysis has no path, although the timer gives it a slack from its input delay
proc write_port_table {file} {
  set out [open $file.tmp w]
  puts $out "port\tdirection\tsetup\thold\tarrival_max\tarrival_min"
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set pin [sta::get_port_pin $port]
    set row [list [get_full_name $port] [get_property $port direction]]
    set slacks [list [property_ps $pin slack_max] [property_ps $pin slack_min]]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { set slacks {"" ""} }
    lappend row [extreme [lrange $slacks 0 0] min] [extreme [lrange $slacks 1 1] min]
    lappend row [extreme [list [arrival_ps $pin max]] max] [extreme [list [arrival_ps $pin min]] min]
    puts $out [join $row \t]
  }
  close $out
  file rename -force $file.tmp $file
}

# the late or early arrival of the rising clock edge at a register's clock pin, in ps
proc rising_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}

# the register that the working constraints refer their port delays to, and its arrivals.
# OpenSTA takes the reference pin's late arrival for setup and its early arrival for hold
proc port_reference {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "$clock has no propagated arrival at the registers: is the clock tree built?" }
  set pin [lindex $words [expr {$at + 1}]]
  return [dict create register [get_full_name $pin] mean [mean_clock_arrival $clock] \
    late [rising_arrival $pin max] early [rising_arrival $pin min]]
}

# The working constraints are evaluated command by command in an interpreter of their own, whose
# constraint commands print themselves with every variable and expression resolved. Port delays
# that count from the reference register take its arrival in, as OpenSTA does (added to an input's
# delay, taken from an output's), so the file needs neither the signoff procedures nor a built tree.
proc write_standalone_sdc {source target header reference} {
  set child [interp create]
  interp alias $child emit {} lappend ::standalone_lines
  interp alias $child reference {} dict get $reference
  $child eval {
    set ::clock_tree_built 1

    proc word {value} {
      if {[regexp {^\[.*\]$} $value] || [regexp {^[-\w.*/]+$} $value]} { return $value }
      return "{$value}"
    }

    proc command {name args} {
      emit [join [concat [list $name] [lmap arg $args { word $arg }]]]
    }

    # the signoff procedures propagate every clock once the tree is built, so the file must say so itself
    set ::propagated 0
    proc set_propagated_clock {args} {
      set ::propagated 1
      command set_propagated_clock {*}$args
    }

    proc query {name args} {
      return "\[[join [concat [list $name] [lmap arg $args { word $arg }]]]\]"
    }

    foreach name {get_ports get_clocks get_pins get_cells get_lib_cells all_inputs all_outputs all_clocks} {
      interp alias {} $name {} query $name
    }
    foreach name {create_clock set_clock_uncertainty set_clock_transition set_case_analysis
                  set_timing_derate set_driving_cell set_load set_max_transition set_max_fanout set_false_path
                  set_max_delay set_disable_timing} {
      interp alias {} $name {} command $name
    }

    proc source {path} {
      if {![string match */signoff/sdc.tcl $path]} { error "the constraints source $path, which the chip team does not have" }
    }

    proc mean_clock_arrival {clock} {
      return [reference mean]
    }

    proc at_mean_arrival {clock} {
      if {!$::propagated} {
        emit "set_propagated_clock \[get_clocks $clock\]"
        set ::propagated 1
      }
      emit [format "# port delays count from the mean clock arrival at the flops, %.2f ps. The register nearest it," [reference mean]]
      emit "# [reference register], is reached [format {%.2f ps early and %.2f ps late} [reference early] [reference late]],"
      emit [format "# so input delays below are their budgets plus %.2f (-max) or %.2f (-min), and output delays" \
        [reference late] [reference early]]
      emit [format "# their budgets less %.2f (-max) or %.2f (-min)" [reference late] [reference early]]
      return [list -clock $clock -reference_pin @reference]
    }

    proc port_delay {name args} {
      set flags {}
      set values {}
      set reference 0
      set side ""
      for {set i 0} {$i < [llength $args]} {incr i} {
        set arg [lindex $args $i]
        switch -- $arg {
          -reference_pin { incr i; set reference 1 }
          -clock { incr i; lappend flags -clock [lindex $args $i] }
          -max - -min { set side $arg; lappend flags $arg }
          default {
            if {[string match -* $arg] && ![string is double -strict $arg]} { lappend flags $arg } else { lappend values $arg }
          }
        }
      }
      if {[llength $values] != 2} { error "$name $args: expected a delay and the ports" }
      lassign $values delay ports
      if {$reference} {
        if {$side eq ""} { error "$name $args: a delay from the reference needs -max or -min" }
        set arrival [reference [expr {$side eq "-max" ? "late" : "early"}]]
        set delay [expr {$name eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      }
      command $name {*}$flags [format %.2f $delay] $ports
    }
    proc set_input_delay {args} { port_delay set_input_delay {*}$args }
    proc set_output_delay {args} { port_delay set_output_delay {*}$args }
  }

  set ::standalone_lines [split [string trimright $header \n] \n]
  set in [open $source]
  set chunk ""
  set blank 0
  foreach line [split [read $in] \n] {
    append chunk $line \n
    if {![info complete $chunk]} continue
    set text [string trim $chunk]
    set chunk ""
    if {$text eq ""} {
      set blank 1
      continue
    }
    if {$blank} { lappend ::standalone_lines "" }
    set blank 0
    if {[string match #* $text]} {
      lappend ::standalone_lines $text
    } elseif {[catch { $child eval $text } message]} {
      close $in
      interp delete $child
      error "$source: $text: $message"
    }
  }
  close $in
  interp delete $child

  set out [open $target.tmp w]
  puts $out [join $::standalone_lines \n]
  close $out
  file rename -force $target.tmp $target
}

# one line a session for the manifest's note on the constraints
proc write_reference {file reference flops} {
  set out [open $file w]
  puts $out [join [list [dict get $reference register] [format %.2f [dict get $reference mean]] \
    [format %.2f [dict get $reference early]] [format %.2f [dict get $reference late]] $flops] \t]
  close $out
}

proc standalone_header {design mode corner source} {
  set header "# $design, $mode mode, $corner: written by flow/handoff/sdc.tcl from $source"
  set in [open $source]
  set text [read $in]
  close $in
  if {![string match "*times in ps*" $text]} { append header "\n# times in ps, capacitance in fF" }
  return $header
}
