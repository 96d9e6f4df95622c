yosys -import
source $::env(FLOW_DIR)/lib/asap7.tcl

set build $::env(BUILD_DIR)
set libs [asap7_libs SS]
set dont_use {}
foreach pattern $asap7_dont_use {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}

# kit cells, the sram macro and the tile abstract as library cells
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_liberty -lib $::env(SRAM_LIB)
read_liberty -lib $::env(TILE_LIB)

# the tile and the sram keep only their ports, the control section is flattened into the top
read_slang -D SYNTHESIS --top sinopia_sdm \
  --blackboxed-module sdm_tile --blackboxed-module fakeregfile_64x64 \
  {*}$::env(RTL_FILES)
# the abstract is of the tile at its default size, which the top never overrides
setparam -unset CANDIDATES t:sdm_tile
hierarchy -check -top sinopia_sdm

synth -top sinopia_sdm -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# every flop to DFFHQN, so that each has an SDFH twin
dfflibmap -liberty [lindex $libs 0] {*}$dont_use
opt
setundef -zero

# logic for delay at the slow corner
set constr $build/abc.constr
set file [open $constr w]
puts $file "set_driving_cell [asap7_cell BUFx2]"
puts $file "set_load 3.9"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -D $::env(CLOCK_PERIOD) -constr $constr

splitnets
opt_clean -purge
hilomap -hicell [asap7_cell TIEHIx1] H -locell [asap7_cell TIELOx1] L
insbuf -buf [asap7_cell BUFx2] A Y

check -assert -mapped
tee -o $build/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
