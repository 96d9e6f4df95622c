# swap every DFFHQN for the SDFH of the same drive and flavor, scan enable on its port
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by location: vertical bands west to east, each run south to north in strips that alternate direction
proc scan_bands {chains strip_height} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [expr {round($strip_height * $dbu)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [inst_center $inst] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set bands {}
  set first 0
  for {set k 0} {$k < $chains} {incr k} {
    set last [expr {($k + 1) * $count / $chains - 1}]
    set band {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      set row [expr {$y / $strip}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend band [list $row $key $inst]
    }
    lappend bands [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $band]] {lindex $entry 2}]
    set first [expr {$last + 1}]
  }
  return $bands
}

# a band's flops in a row from the net given, returning the last flop's output net
proc scan_link {flops net} {
  set block [ord::get_db_block]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }
  return $net
}

# one chain a band, from scan input k to scan output k
proc scan_stitch {chains strip_height in_port out_port} {
  set block [ord::get_db_block]
  set lengths {}
  set k 0
  foreach band [scan_bands $chains $strip_height] {
    set net [scan_link $band [scan_port_net $block ${in_port}\[$k\]]]
    set out [$block findBTerm ${out_port}\[$k\]]
    set old [$out getNet]
    $out disconnect
    $out connect $net
    if {$old ne "NULL"} { remove_dead_driver $old }
    lappend lengths [llength $band]
    incr k
  }
  return $lengths
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# drop the tie or buffer that drove a scan output before stitching, once nothing reads it
proc remove_dead_driver {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} return
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        return
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} return
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    set net $next
  }
}
