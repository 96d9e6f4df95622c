set asap7_dir $::env(FLOW_HOME)/platforms/asap7

# threshold flavors, the first gives flops, ties and clock buffers
set asap7_vts {L R SL}

proc asap7_lefs {} {
  global asap7_dir asap7_vts
  set lefs [list $asap7_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $asap7_vts {
    lappend lefs $asap7_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $lefs
}

# corner is SS, TT or FF
proc asap7_libs {corner} {
  global asap7_dir asap7_vts
  set libs {}
  foreach vt $asap7_vts {
    set dir $asap7_dir/lib/NLDM
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend libs $dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
  }
  return $libs
}

proc asap7_cell {name {vt ""}} {
  global asap7_vts
  if {$vt eq ""} { set vt [lindex $asap7_vts 0] }
  return ${name}_ASAP7_75t_$vt
}

# DFFHQx4 has no scan twin, so synthesis maps every flop to DFFHQN and the flow swaps in SDFH
set asap7_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# the flow may resize the scan flops that it swapped in
set asap7_dont_use_flow [concat [lsearch -all -inline -not -exact $asap7_dont_use SDF*] SDFL*]

set asap7_site asap7sc7p5t
set asap7_row_height 0.270
set asap7_site_width 0.054
