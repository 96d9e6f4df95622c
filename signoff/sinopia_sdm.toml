include = "signoff/sinopia_sdm.limits.toml"
design = "designs/sinopia_sdm.json"
patience = 4

[files]
synth = "build/sinopia_sdm/synth.v"
odb = "build/sinopia_sdm/final.odb"
gds = "build/sinopia_sdm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sinopia_sdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sinopia_sdm.shift.sdc"]

# tile 0's scan inputs come from the control section's chain segment, not from the scan_in
# ports as in the RTL; they are read only while scan_en is high
[[inserted]]
hold = { scan_en = 0, "g_tile[0].u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after global placement"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "sdm_tile"
lef = "build/sdm_tile/views/sdm_tile.lef"
gds = "build/sdm_tile/views/sdm_tile.gds"
lib = { slow = "build/sdm_tile/views/sdm_tile_ss.lib", typical = "build/sdm_tile/views/sdm_tile_tt.lib", fast = "build/sdm_tile/views/sdm_tile_ff.lib" }

# ports that the specification leaves to the implementation, and the shift mode

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]

# the chains return from tile 15 down the whole column, and the outputs are read only in shift mode
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.05]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
output_ns = [0.0, 0.375]
