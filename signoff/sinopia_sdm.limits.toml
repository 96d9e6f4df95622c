kind = "block"
kit = "asap7"
cells = 34000

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 1.5

[power]
macro_mw.fakeregfile_64x64 = 3.0

# functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# symbol input from carrier recovery
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.425]
against = "mean"

# llr output to the fec decoder
[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.375]
against = "mean"

# decision output to carrier recovery
[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.612]
against = "mean"

# drivers and loads
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained workload
[[goal]]
figure = "bench_symbols_per_cycle"
min = 16.0

# outline of the column and control section, fixed at rtl freeze
[[goal]]
figure = "die_area_um2"
max = 207600
