# times in ps, capacitance in fF

# clock
set period 941
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_transition 20 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan shift is off in this mode, so the scan enable is held low
set_case_analysis 0 [get_ports scan_en]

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

# symbol input from carrier recovery
set symbol_inputs [get_ports sym_*]
set_input_delay {*}$outside -max 425 $symbol_inputs
set_input_delay {*}$outside -min 0 $symbol_inputs

# decision output to carrier recovery
set decision_outputs [get_ports dec_*]
set_output_delay {*}$outside -max 612 $decision_outputs
set_output_delay {*}$outside -min 0 $decision_outputs

# llr and response output to the fec decoder
set llr_outputs [get_ports llr_*]
set_output_delay {*}$outside -max 375 $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs

# reset and scan inputs, half a cycle; the scan enable keeps its delay for flows that leave it free
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {$period / 2}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# scan outputs are read only in shift mode, and the chains return from tile 15 down the column, so here they get nearly the whole cycle
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 50 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
