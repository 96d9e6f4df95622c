set out $::env(CHECK_OUT)
set db_file $::env(CHECK_DB)
if {![file readable $db_file]} { error "CHECK_DB: $db_file is missing" }
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$db_file holds no block" }
set dbu [$block getDbUnitsPerMicron]

# standard cells by kind; macros, taps and fill are counted apart
set counts [dict create cells 0 slvt 0 cell_area 0.0 taps 0 tap_area 0.0 fill 0 macros 0 macro_area 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
  } elseif {[regexp {^TAPCELL} $name]} {
    dict incr counts taps
    dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
  } else {
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[string match *_SL $name]} { dict incr counts slvt }
  }
}
set core [$block getCoreArea]
dict set counts core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set start [odb::dbDoubleProperty_find $block start_utilization]
dict set counts start_utilization [expr {$start eq "NULL" ? "-" : [$start getValue]}]

set table [open $out.tmp w]
puts $table "database\t$db_file"
dict for {key value} $counts {
  puts $table "$key\t$value"
}
close $table
file rename -force $out.tmp $out
