yosys -import
source [file dirname [file normalize [info script]]]/../lib/asap7.tcl

set top $::env(SYNTH_TOP)
set libs [asap7_libs SS]
set dont_use {}
foreach pattern $asap7_dont_use {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}

# kit cells that the rtl instantiates (clock gates) stay as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

set slang_args [list -D SYNTHESIS --keep-hierarchy --top $top]
foreach dir [split [string trim [expr {[info exists ::env(SYNTH_INCLUDES)] ? $::env(SYNTH_INCLUDES) : ""}]]] {
  if {$dir ne ""} { lappend slang_args -I $dir }
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# modules whose inputs arrive late in the cycle keep their hierarchy until they are mapped to their own delay target
set module_delays [expr {[info exists ::env(SYNTH_MODULE_DELAYS)] ? $::env(SYNTH_MODULE_DELAYS) : ""}]
foreach {module delay} $module_delays {
  setattr -mod -set keep_hierarchy 1 ${module}*
}

# generic synthesis, flat apart from those
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# name every flop after the register it holds
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops, all to DFFHQN so that each has an SDFH twin
dfflibmap -liberty [lindex $libs 0] {*}$dont_use
opt

setundef -zero

# logic for delay at the slow corner
set constr $::env(SYNTH_BUILD)/abc.constr
set file [open $constr w]
puts $file "set_driving_cell [asap7_cell BUFx2]"
puts $file "set_load 3.9"
close $file
foreach {module delay} $module_delays {
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
    -D $delay -constr $constr ${module}*
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -D $::env(SYNTH_PERIOD_PS) -constr $constr
flatten

splitnets
opt_clean -purge
hilomap -singleton -hicell [asap7_cell TIEHIx1] H -locell [asap7_cell TIELOx1] L
insbuf -buf [asap7_cell BUFx2] A Y

check -assert -mapped
tee -o $::env(SYNTH_BUILD)/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_BUILD)/synth.v
