source flow/lib/asap7.tcl
source flow/sdm_tile/setup.tcl

# one corner a session: with several loaded, every view gets the slow corner's clock-to-output
set corner $::env(CORNER)
source $asap7_dir/liberty_suppressions.tcl
foreach lib [asap7_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/views/sdm_tile.spef

# the port drivers would be counted into every arc of the model, so they are left out
set sdc $build_dir/views/sdm_tile.model.sdc
set source [open $sdc_func]
set copy [open $sdc.tmp w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
file rename -force $sdc.tmp $sdc
set ::clock_tree_built 1
read_sdc $sdc

# scan arcs stay in the model, so that the top times shift mode through it
unset_case_analysis [get_ports scan_en]

# write_timing_model leaves out set_timing_derate, so the views' input checks would miss the
# derates inside the tile (sym_data[18] at SS: setup slack 179.4 ps derated, 210.6 without).
# each input's setup and hold checks are raised by the slack that the derates take from it inside
# the tile. the derates also move the input delays' reference register, which the top replaces with
# its own, so that shift of the port's arrival is taken back out
proc port_arrival {port side edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$port vertices] 0] $edge $side]
  if {$path eq "NULL"} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

proc input_timing {} {
  set timing {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set timing $name slack_${side}_$edge [get_property $port slack_${side}_$edge]
        dict set timing $name arrival_${side}_$edge [port_arrival [sta::get_port_pin $port] $side $edge]
      }
    }
  }
  return $timing
}

proc usable {args} {
  foreach value $args {
    if {![string is double -strict $value] || abs($value) > 1e6} { return 0 }
  }
  return 1
}

# write_timing_model takes every check at a step input and a step clock. some top nets reach the
# tile with slews near 300 ps at SS (ld_in_data from the control section), and the top's clock
# comes in at about 60 ps, which slows the tile's root buffer by 6 ps. the checks are therefore
# taken over a grid of data and clock slews
set clock [get_ports $clock_port]
set clock_slews {5 25 50 75 100}
set input_slews {5 20 50 100 200 400}
set derated {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock
  foreach slew $input_slews {
    set_input_transition $slew [all_inputs -no_clocks]
    dict set derated $clock_slew $slew [input_timing]
  }
}
set_input_transition 0 [all_inputs]

set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
set plain [input_timing]

# write_timing_model gives each output a single arc from the latest path, which the top would
# also take for hold, and takes it at a step clock. its tables keep their slope over the load,
# but each arc is moved to the tile's own arrival at the port for every clock slew, the latest
# path for setup and the earliest for hold. the tile's arrival is matched over the loads of
# 11.5 fF and up, because below that the port's arrival hardly moves with the load while
# the flat top's does
set output_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set output_arrivals {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock
  foreach load $output_loads {
    set_load $load [all_outputs]
    sta::find_timing
    foreach port [all_outputs] {
      set pin [sta::get_port_pin $port]
      foreach side {max min} {
        foreach edge {rise fall} {
          dict lappend output_arrivals [list [get_full_name $port] $side $edge] [port_arrival $pin $side $edge]
        }
      }
    }
  }
}
set_input_transition 0 $clock
set_load 4 [all_outputs]

set view $build_dir/views/sdm_tile_[string tolower $corner].lib
write_timing_model -library_name sdm_tile_[string tolower $corner] -cell_name sdm_tile $view.model

proc index {values} {
  return [join [lmap value $values { format %.5f $value }] ", "]
}

proc table_rows {values width} {
  set rows {}
  for {set first 0} {$first < [llength $values]} {incr first $width} {
    lappend rows [join [lmap value [lrange $values $first [expr {$first + $width - 1}]] { format %.5f $value }] ", "]
  }
  return "\"[join $rows {", "}]\""
}

# input checks, rows by data slew and columns by clock slew
proc raise_check {pin check edge value} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set slack_plain [dict get $::plain $pin slack_${side}_$edge]
  set arrival_plain [dict get $::plain $pin arrival_${side}_$edge]
  set values {}
  foreach slew $::input_slews {
    foreach clock_slew $::clock_slews {
      set slack_derated [dict get $::derated $clock_slew $slew $pin slack_${side}_$edge]
      set arrival_derated [dict get $::derated $clock_slew $slew $pin arrival_${side}_$edge]
      if {![usable $slack_plain $slack_derated $arrival_plain $arrival_derated]} { return "" }
      set shift [expr {$arrival_derated - $arrival_plain}]
      if {$check eq "setup"} {
        lappend values [expr {$value + $slack_plain - $slack_derated - $shift}]
      } else {
        lappend values [expr {$value + $slack_plain - $slack_derated + $shift}]
      }
    }
  }
  return [table_rows $values [llength $::clock_slews]]
}

# output arcs, rows by clock slew and columns by load
proc output_table {pin side edge written} {
  set arrivals [dict get $::output_arrivals [list $pin $side $edge]]
  if {![usable {*}$arrivals]} { return "" }
  set values {}
  set width [llength $::output_loads]
  for {set row 0} {$row < [llength $::clock_slews]} {incr row} {
    set offsets {}
    foreach load $::output_loads arrival [lrange $arrivals [expr {$row * $width}] end] delay $written {
      if {$load >= 11.5} { lappend offsets [expr {$arrival - $delay}] }
    }
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    foreach delay $written { lappend values [expr {$delay + $offset}] }
  }
  return [table_rows $values $width]
}

set templates {
  input_check {constrained_pin_transition input_slews related_pin_transition clock_slews}
  output_delay {input_net_transition clock_slews total_output_net_capacitance output_loads}
}
set source [open $view.model]
set copy [open $view.tmp w]
set pin ""
set check ""
set group {}
set raised 0
set outputs 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    dict for {template variables} $templates {
      puts $copy "${indent}lu_table_template($template) \{"
      foreach {variable list} $variables number {1 2} {
        puts $copy "$indent  variable_$number : $variable;"
      }
      foreach {variable list} $variables number {1 2} {
        puts $copy "$indent  index_$number\(\"[index [set $list]]\");"
      }
      puts $copy "$indent\}"
    }
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {$check ne "" && [dict exists $plain $pin] && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    set constraint $line
    continue
  } elseif {$check ne "" && [dict exists $plain $pin] && [regexp {^(\s*)values\("([-0-9.]+)"\);$} $line -> indent value]} {
    set table [raise_check $pin $check $edge $value]
    if {$table ne ""} {
      puts $copy [string map {scalar input_check} $constraint]
      puts $copy "${indent}index_1(\"[index $input_slews]\");"
      puts $copy "${indent}index_2(\"[index $clock_slews]\");"
      set line "${indent}values($table);"
      incr raised
    } else {
      puts $copy $constraint
    }
  }

  # an output's arc is held until its group closes, then written for the latest and the earliest
  # paths. the timer keeps only one of two arcs that match in pins, type and condition, so the
  # early arc gets an sdf_cond of its own
  if {[dict exists $output_arrivals [list $pin max rise]] && [regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    set group [list $line]
    continue
  }
  if {[llength $group]} {
    lappend group $line
    if {$line ne "$indent\}"} continue
    if {[lsearch -glob $group "*timing_type : rising_edge;"] < 0} {
      puts $copy [join $group \n]
      set group {}
      continue
    }
    foreach side {max min} {
      set edge ""
      set skip 0
      foreach held $group {
        if {[regexp {^(\s*)cell_(rise|fall)\(template_1\)} $held -> inner edge]} {
          set written [lindex $group [expr {[lsearch -exact $group $held] + 2}]]
          regexp {values\("([^"]+)"\)} $written -> written
          set table [output_table $pin $side $edge [lmap value [split $written ,] { string trim $value }]]
          if {$table ne ""} {
            puts $copy "${inner}cell_$edge\(output_delay) \{"
            puts $copy "$inner  index_1(\"[index $clock_slews]\");"
            puts $copy "$inner  index_2(\"[index $output_loads]\");"
            puts $copy "$inner  values($table);"
            puts $copy "$inner\}"
            set skip 1
            continue
          }
        }
        if {$skip} {
          set skip [expr {![regexp {^\s*\}$} $held]}]
          continue
        }
        puts $copy $held
        if {$side eq "min" && [string match "*timing_type : rising_edge;" $held]} {
          puts $copy [string map {timing_type sdf_cond rising_edge "\"early\""} $held]
        }
      }
    }
    incr outputs
    set group {}
    continue
  }
  puts $copy $line
}
close $source
close $copy
file rename -force $view.tmp $view
file delete $view.model
puts "views: $raised input checks over [llength $input_slews] data and [llength $clock_slews] clock slews, $outputs outputs with early arcs"
