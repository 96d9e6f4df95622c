# times in ps, capacitance in fF

# clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_transition 20 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# every scan flop takes its scan input in this mode
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram macro has only a typical view, so it takes twice the derate of the kit cells
set sram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -late 1.10 -cell_check $sram

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# functional ports keep their func budgets
set functional_inputs [get_ports {sym_* rst_n scan_en}]
set_input_delay {*}$outside -max 425 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set decision_outputs [get_ports dec_*]
set_output_delay {*}$outside -max 612 $decision_outputs
set_output_delay {*}$outside -min 0 $decision_outputs
set llr_outputs [get_ports llr_*]
set_output_delay {*}$outside -max 375 $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs
