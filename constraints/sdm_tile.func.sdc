create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low in functional mode, so every scan flop captures its D input
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# symbols and decisions, west strip
set_input_delay {*}$outside -max 475 [get_ports sym_data*]
set_input_delay {*}$outside -min 0 [get_ports sym_data*]
set_output_delay {*}$outside -max 650 [get_ports dec_data*]
set_output_delay {*}$outside -min 0 [get_ports dec_data*]

# control broadcast
set broadcast [get_ports {ctl_* rst_n tile_id* scan_en}]
set_input_delay {*}$outside -max 500 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# llrs, east strip
set_output_delay {*}$outside -max 420 [get_ports llr_data*]
set_output_delay {*}$outside -min 0 [get_ports llr_data*]

# partial sums, table load and scan, from and to the neighbor tiles
set chain_inputs [get_ports {ps_in_* ld_in_* scan_in*}]
set chain_outputs [get_ports {ps_out_* ld_out_* scan_out*}]
set_input_delay {*}$outside -max 250 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 660 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs
