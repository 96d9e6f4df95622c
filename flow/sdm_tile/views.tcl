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
# each input's setup and hold checks are raised by the slack that the derates take from it
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks $name $property [get_property $port $property]
    }
  }
  return $slacks
}
set derated [input_slacks]
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
set plain [input_slacks]

set view $build_dir/views/sdm_tile_[string tolower $corner].lib
write_timing_model -library_name sdm_tile_[string tolower $corner] -cell_name sdm_tile $view.model

set source [open $view.model]
set copy [open $view.tmp w]
set pin ""
set check ""
set table ""
set raised 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> table]} {
  } elseif {$check ne "" && [dict exists $plain $pin] && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set property [expr {$check eq "setup" ? "slack_max_$table" : "slack_min_$table"}]
    set without [dict get $plain $pin $property]
    set with [dict get $derated $pin $property]
    if {[string is double -strict $without] && [string is double -strict $with] && abs($without) < 1e6 && abs($with) < 1e6} {
      set line [format "%s%.5f%s" $head [expr {$value + $without - $with}] $tail]
      incr raised
    }
  }
  puts $copy $line
}
close $source
close $copy
file rename -force $view.tmp $view
file delete $view.model
puts "views: $raised input checks raised by the derates"
