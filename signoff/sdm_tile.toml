include = "signoff/sdm_tile.limits.toml"
design = "designs/sdm_tile.json"
patience = 3

[files]
synth = "build/sdm_tile/synth.v"
odb = "build/sdm_tile/final.odb"
gds = "build/sdm_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_tile.shift.sdc"]

# the bench runs the whole block, whose control section holds the srams
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# the tile alone, at its own pins: partial sums, idle outputs and the load chain
[[extra_bench]]
top = "sdm_tile_tb"
files = ["tb/sdm_tile_tb.sv"]
plusargs = ["+tile=15 +seed=1", "+tile=8 +seed=2", "+tile=0 +seed=3"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after global placement"

# the tile's own port budgets, from the top's less its strip buffers and wires

[[timing.port]]
name = "sym_data*"
modes = ["func", "shift"]
input_ns = [0.0, 0.475]
against = "mean"

[[timing.port]]
name = "ctl_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
against = "mean"

[[timing.port]]
name = "tile_id*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
against = "mean"

[[timing.port]]
name = "ps_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
against = "mean"

[[timing.port]]
name = "ld_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
against = "mean"

[[timing.port]]
name = "ps_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.66]
against = "mean"

[[timing.port]]
name = "ld_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.66]
against = "mean"

[[timing.port]]
name = "dec_data*"
modes = ["func", "shift"]
output_ns = [0.0, 0.65]
against = "mean"

[[timing.port]]
name = "llr_data*"
modes = ["func", "shift"]
output_ns = [0.0, 0.42]
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.66]
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
against = "mean"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
