source flow/check/common.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set view [input_file HANDOFF_VIEW]
puts "session: the block's own arrival at its outputs, $corner"

read_corner_libraries $corner
read_liberty $asap7_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty [input_file HANDOFF_TILE_LIB]
read_db [input_file HANDOFF_TOP_ODB]
read_spef [input_file HANDOFF_TOP_SPEF]
set ::clock_tree_built 1
read_sdc [input_file HANDOFF_MODEL_SDC]
unset_case_analysis [get_ports scan_en]

# clock slews and loads of the view's own output tables
set in [open $view]
set text [read $in]
close $in
if {![regexp {lu_table_template\(output_delay\) \{[^\}]*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);} $text -> slews loads]} {
  error "$view has no output_delay template"
}
set clock_slews [lmap value [split $slews ,] { string trim $value }]
set output_loads [lmap value [split $loads ,] { string trim $value }]

# the view's arcs are taken without derates, which the chip's timing applies to them as to any cell
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay

set file [open $out.tmp w]
puts $file "port\tside\tedge\tclock_slew\tload\tarrival"
set clock [get_ports clk]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock
  foreach load $output_loads {
    set_load $load [all_outputs]
    sta::find_timing
    foreach port [all_outputs] {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach side {max min} {
        foreach edge {rise fall} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
          if {$path eq "NULL"} { error "no $side $edge arrival at [get_full_name $port]" }
          puts $file [join [list [get_full_name $port] $side $edge $clock_slew $load [sta::time_sta_ui [$path arrival]]] \t]
        }
      }
    }
  }
}
close $file
file rename -force $out.tmp $out
puts "arrivals: [llength [all_outputs]] outputs over [llength $clock_slews] clock slews and [llength $output_loads] loads"
