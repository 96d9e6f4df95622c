# control broadcast: each net that reaches the same west pin of every tile gets
# a balanced tree of its own in the west strip, from the foot of tile 0 up to the
# middle of the column and out to the tiles, beside the clock trunk
source $::env(FLOW_DIR)/sinopia_sdm/tree.tcl

set block [ord::get_db_block]
# repeaters as on the clock trunk: lvt buffers 120 um apart took 50 to 70 ps a stage at SS,
# and ctl_class[1] missed setup into tiles 12 to 15 by 62 ps at global route
set broadcast_buffer [[ord::get_db] findMaster [asap7_cell BUFx12f SL]]
set broadcast_pins {ctl_valid ctl_class[0] ctl_class[1] ctl_bank ctl_acc rst_n scan_en}
set broadcast_slots {{1.1 0} {2.2 0} {3.3 0} {5.7 0} {6.8 0} {1.1 2} {2.2 2}}

# the reset runs up a spine instead: through the balanced tree it took 695 ps at SS to
# tile 8, where the tile's own input hold buffers leave it too little of the cycle.
# the others keep their trees, since a spine brings them to tile 0 within a stage, on nets
# that hold repair may not touch
set spine_pins {rst_n}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile"} { lappend tiles $inst }
}
set foot ""
foreach tile $tiles {
  set y [expr {[lindex [$tile getLocation] 1] / double([$block getDbUnitsPerMicron])}]
  if {$foot eq "" || $y < $foot} { set foot $y }
}
set foot [expr {$foot - 1.0}]

set broadcast_nets {}
foreach pin $broadcast_pins slot $broadcast_slots {
  set sinks {}
  set net ""
  foreach tile $tiles {
    set iterm [$tile findITerm $pin]
    if {$net eq ""} { set net [$iterm getNet] }
    if {[$iterm getNet] ne $net} { error "tile pin $pin is not one broadcast net" }
    lappend sinks [list [lindex [tree_center [$iterm getBBox]] 1] $iterm]
    $iterm disconnect
  }
  set sinks [lsort -real -index 0 $sinks]
  set name [string map {[ _ ] {}} $pin]
  lassign $slot x rows
  set tree [dict create prefix broadcast_$name master $broadcast_buffer x $x spacing 170.0 rows $rows]
  set start [tree_stage $tree $net $x $foot]
  if {$pin in $spine_pins} {
    tree_spine $tree $start $foot $sinks
  } else {
    tree_split $tree $start $foot $sinks
  }
  lappend broadcast_nets [$net getName]
}

# the trees are built to plan, so repair leaves them alone
foreach net [$block getNets] {
  if {[string match broadcast_* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}
foreach {prefix count} $tree_buffers {
  puts "broadcast: $prefix $count buffers"
}
