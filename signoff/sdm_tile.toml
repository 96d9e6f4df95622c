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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after global placement"
