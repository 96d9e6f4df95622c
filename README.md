# Sinopia-SDM

Sinopia-SDM is the soft demapper of one digital subcarrier of a coherent
optical DSP. In every cycle of a 1.0625 GHz clock it takes 16 dual-polarization
symbols from carrier recovery, scales them by a per-class gain, returns hard
decisions to carrier recovery and gives the FEC decoder max-log LLRs whose
squared distances are weighted by per-level inverse variances. A control
section measures amplitude and phase error energy per slot of a 64-slot pattern
in two SRAMs and, at the end of each estimation window, recomputes the gains
and weights of the four classes (QPSK, 16QAM, 64QAM, pilot) and loads them into
every lane.

The design is built on ASAP7 as two levels: `sdm_tile`, a hard macro placed 16
times in one column, and `sinopia_sdm`, the top with the control section, its
two 64x64 SRAMs and the clock and broadcast distribution.

![routed tile](runs/sdm_tile_eco_route.png)

The routed tile (147.96 x 73.98 um) with its hand-built clock tree, port
buffers and timing ECO.

![routed top, control section and tile 0](runs/sinopia_sdm_region_route_control.png)

The routed top's control section (161.08 um wide) with tile 0 above it, from
the clean run (commit f31b53c, the section placed as a region); the fifth
pass's whole column is in `runs/sinopia_sdm_pass5_route.png`.

## Status

The design is not yet signed off. Sign-off is one `make signoff` from a
clean checkout that gives SIGNOFF PASS at both levels with every own check
passing; that run is carried across sessions on its content hashes
(`runs/clean_signoff.rst`). In it the tile is signed off: every tile
database rebuilt from synthesis is identical byte for byte to the tile
signed off before, and its signoff run at commit 9ec930f ends in SIGNOFF
PASS with 27 checks (its `--release` run too, with 28: `runs/release.rst`).
The top was built in it from placement to GDS at commit f31b53c, with the
control section as a placement region, and its signoff run at 9ec930f
fails one check: slew on three scan-return repeater inputs (0.416 ns
against 0.32). The own checks on that top pass except the model check,
whose port groups differ from flat timing by up to 21.0 ps, 15.0 ps of it since the
section's registers came 15.8 ps ahead of the tiles' flops. Both causes are
fixed in the flow (commits 11a29e8 and 31c6399) and judged through global
route; the top has not yet been routed with them.

The figures below are from that run: the tile's databases with its signoff
run at 9ec930f, the top of f31b53c with its signoff run and own checks at
9ec930f. The pass-by-pass history is in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS 0.63 V 100 C, hold at FF | 941 ps, uncertainty 28 / 8 ps | tile: setup +0.49 ps, hold +7.3 ps; top, tiles by their views: setup +23.5 ps (`scan_out[6]`), hold +9.9 ps (signoff) | clean run: tile 9ec930f, top f31b53c |
| Flat timing across the hierarchy | every mode at SS, TT and FF | func: setup +5.1 ps at SS, hold +7.3 ps at FF; shift: hold +21.4 / +13.8 / +7.3 ps at SS / TT / FF, every register timed | clean run, own checks 9ec930f |
| Tile views against flat timing | 10 ps at every tile port | **missed**: port groups (`sym_`, `dec_`, `llr_`, `scan_`) up to +21.0 / -18.8 ps at SS, 15.0 ps of it the difference of the two sessions' mean clock arrival; every other group within 2.9 ps; fix 31c6399 not yet routed | clean run, own checks 9ec930f |
| Port budgets | symbols 425 ps in, LLRs 375 ps out, decisions 612 ps out | pass (signoff slack); decision port 170.4 ps setup slack at SS (flat) | clean run |
| Insertion delay | 350 ps in a tile, 595 ps to any flop | tile 172.0 ps at SS (alone); 580.3 ps at SS to any flop, 447.0 ps at FF | clean run, own checks 9ec930f |
| Skew | 80 ps in a tile, 100 ps overall | tile 36.1 ps; overall 64.7 ps at SS, 62.5 ps at FF | clean run, own checks 9ec930f |
| Throughput | 16 symbols per cycle | 16 (bench figure `symbols_per_cycle`) | signoff bench, both levels |
| Latency | at most 8 cycles to decisions, 14 to LLRs | 7 and 13, checked in every bench cycle | bench |
| Tile outline | twice as wide as tall, 58% at start, at most 10,950 um2 | 147.96 x 73.98 um (10,946 um2), 58.0% at start, 66.9% routed | clean run, tile |
| Block outline | channels at most 10 um, at most 207,600 um2 | 161.08 x 1,288.44 um (207,542 um2), channels 3.78 um | clean run, top |
| Routing layers | tile M1 to M5, block to M7 | as limited; routing, DRC and LVS pass at both levels (signoff) | clean run |
| SLVT share | at most 35% at each level | tile 19.8%, top 8.3% of its own cells | clean run, own checks 9ec930f |
| Size | planned 27,000 a tile and 17,000 in control; signoff holds synthesis to 1.5 times the limits' cells | tile 44,928 synthesized, 53,751 routed; control 20,177 synthesized, top 28,497 own cells routed | clean run |
| CANDIDATES | planned 6, accepted 4 to 8 | 4, the value nearest the size estimate | `runs/tile_candidates.rst` |
| Static IR drop | 3% per rail, 1.5% a level, each SRAM at 3 mW | tile 0.49% on VDD, 0.78% on VSS; top 0.87% on VDD, 0.74% on VSS (each SRAM counted at 8.84 mW) | clean run |
| Power | none | 332.9 mW for the block, 19.2 mW a tile (signoff) | clean run |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.56% and 98.87%; 29 of 30, 18 of 20 | `runs/verification.rst` |
| Sign-off | SIGNOFF PASS at each level from one clean `make signoff` | tile PASS (27; `--release` 28); top **FAIL** on slew (3 pins), 28 other checks pass (drc, lvs, slack, ir among them) | `runs/clean_signoff.rst` |

### Open items

- The top with the scan-return fix (11a29e8: every wire of a chain's
  return split to 150 um at most; placement -90.0 -> +0.3 ps) and the
  control branch's extra stage (31c6399: section 598.8 -> 612.5 ps at SS
  against about 612.4 for the tiles' flops, at global route) needs its
  detailed route (about 2 h 20 min at 11 threads), its signoff run, the
  own checks and `make handoff`, in the same build folder; the tile's
  stages and signoff run are kept. The model check's port groups are
  expected to agree within about 8 ps then, which only that run can show.
- Release 1.0 (`signoff run --release` at the top, the hand-off from the
  signed-off databases, the release notes) waits for the top's pass.
- Mutants: three survivors that no port can show (see
  `runs/verification.rst`) stay survivors because signoff's prover left them
  undecided.
- Figures through the SRAM pins rest on its typical-only timing view and are
  estimates. Signoff counts each SRAM at its Liberty view's 5.84 mW plus the
  3 mW of the limits file, more than the 3 mW of the specification.
- The block's own views (`make handoff`) are measured against flat timing
  and held to no figure (`doc/integration.rst`, Timing views); they were
  last made from the fifth pass.

## Use

The project needs these tools as installed on the machine: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
KLayout, Python 3 with NumPy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run`): model tests, signoff lock, design, bench, coverage and mutants (beside the tile's placement), the tile through placement, the floorplan and scan check, and `signoff --early` on both levels; 2,049 s on a clean clone of commit 11a29e8, with the top placed on the early views and held to the floorplan check |
| `make cases` | stimulus and expected outputs of every bench run, from the reference model |
| `make bench` | the bench on the RTL with Verilator, outside signoff |
| `make tile-place`, `make top-place` | each level through placement; every stage saves a database under `build/` |
| `make tile-check` | the tile's floorplan and scan targets on its placed database |
| `make tile-droute`, `tile-eco`, `tile-timing-eco`, `tile-final`, `tile-views`, `tile-gds` | the tile's detailed route, port buffers, timing ECO, extraction, hand-off views (under `build/sdm_tile/views`) and GDS |
| `make top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final`, `top-gds` | the top's clock trunk and tree, global and detailed routing, its ECO stage, extraction and GDS on the tile's views; `make top-pictures` draws the routed top for `runs/` |
| `make scan-check` | shift simulation through every scan chain of the tile and the top |
| `make xcheck` | four-state Icarus run: no output unknown after reset |
| `make checks` | flat timing across the hierarchy, model against flat timing at the tile ports, clock tree, cell share and utilization |
| `make signoff` | every level to GDS, both `signoff run`s, the checks above and the hand-off views; each stage and signoff run reruns only when the content of its inputs changes |
| `make handoff` | the hand-off views of both levels from the signed-off databases, with their manifest, in `build/handoff`; `make handoff-doc` regenerates the tables of the integration and release notes from them |

`build/` may be a link to a folder elsewhere; it is not part of the repository.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification: interface, datapath, plan, integration notes, design review |
| `rtl/` | SystemVerilog of the tile, the control section, the top and the wrappers |
| `models/` | simulation model of the SRAM macro |
| `model/` | bit-exact cycle model at the ports, with its tests |
| `tests/cases/` | bench scenarios and the generator of their vectors |
| `tb/` | self-checking testbench |
| `constraints/` | SDC of both levels, one file per mode |
| `flow/` | synthesis, floorplan, power grid, placement and scan scripts, driven by make |
| `designs/`, `signoff/` | design files and signoff configurations; the limits files are the specification's |
| `runs/` | run table and records |
