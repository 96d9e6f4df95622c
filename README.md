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

![routed top, control section and tile 0](runs/sinopia_sdm_pass5_control.png)

The routed top's control section (161.08 um wide) with tile 0 above it, fifth
pass; the whole column is in `runs/sinopia_sdm_pass5_route.png`.

## Status

The design is not yet signed off: sign-off is one `make signoff` from a clean
checkout that gives SIGNOFF PASS at both levels with every own check passing,
and that run is in progress (`runs/clean_signoff.rst`). Its tile has been
rebuilt from synthesis through extraction at commit 3ee8e93, identical,
database for database, to the signed-off tile below, and its signoff run in
that build (commit a6d3dd4) ends in SIGNOFF PASS with 27 checks passed; the
whole top, its signoff run and the own checks have not yet run in it.

The figures below are from the signed-off tile (flow of commit ca56a7f; whole
`signoff run` SIGNOFF PASS, 26 checks) and the top's fifth pass (flow of
commit eb6a647 from the clock tree on, on that tile's views; whole `signoff
run` SIGNOFF PASS, 29 checks), with the own checks of commit c4e8217. Their
records are `runs/tile_clock_tree.rst`, `runs/top_fifth_pass.rst` and
`runs/model_views.rst`; earlier passes are in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS 0.63 V 100 C, hold at FF | 941 ps, uncertainty 28 / 8 ps | tile: setup +0.5 ps, hold +7.3 ps; top, tiles by their views: setup +37.5 ps, hold +4.0 ps (signoff) | tile ca56a7f, top fifth pass |
| Flat timing across the hierarchy | every mode at SS, TT and FF | func: setup +4.9 ps at SS, hold +4.0 ps at FF; shift: hold +18.9 / +13.8 / +4.0 ps at SS / TT / FF, every register timed | top fifth pass, checks c4e8217 |
| Tile views against flat timing | 10 ps at every tile port | worst 6.7 ps, every pin timed in both sessions, both modes, SS, TT and FF | top fifth pass, checks c4e8217 |
| Port budgets | symbols 425 ps in, LLRs 375 ps out, decisions 612 ps out | pass (signoff); decision port 166.7 ps setup slack at SS (flat) | top fifth pass |
| Insertion delay | 350 ps in a tile, 595 ps to any flop | tile 151.2 to 187.2 ps; 583.2 ps at SS to any flop (control section up to 579.0) | tile ca56a7f, top fifth pass |
| Skew | 80 ps in a tile, 100 ps overall | tile 36.1 ps; overall 65.0 ps at SS, 62.2 ps at FF | tile ca56a7f, top fifth pass |
| Throughput | 16 symbols per cycle | 16 (bench figure `symbols_per_cycle`) | bench, `runs/verification.rst` |
| Latency | at most 8 cycles to decisions, 14 to LLRs | 7 and 13, checked in every bench cycle | bench |
| Tile outline | twice as wide as tall, 58% at start, at most 10,950 um2 | 147.96 x 73.98 um (10,946 um2), 58.0% at start, 66.9% routed | tile ca56a7f |
| Block outline | channels at most 10 um, at most 207,600 um2 | 161.08 x 1,288.44 um (207,542 um2), channels 3.78 um | top fifth pass |
| Routing layers | tile M1 to M5, block to M7 | as limited; routing, DRC and LVS pass at both levels (signoff) | tile ca56a7f, top fifth pass |
| SLVT share | at most 35% at each level | tile 19.8%, top 8.4% of its own cells | tile ca56a7f, top fifth pass |
| Size | planned 27,000 a tile and 17,000 in control; signoff holds synthesis to 1.5 times the limits' cells | tile 44,928 synthesized, 53,751 routed; control 20,177 synthesized | tile ca56a7f, top fifth pass |
| CANDIDATES | planned 6, accepted 4 to 8 | 4, the value nearest the size estimate | `runs/tile_candidates.rst` |
| Static IR drop | 3% per rail, 1.5% a level, each SRAM at 3 mW | tile 0.49%; top 0.83% on VDD, 0.74% on VSS (each SRAM counted at 8.84 mW) | tile ca56a7f, top fifth pass |
| Power | none | 332.6 mW for the block, 19.2 mW a tile (signoff) | top fifth pass |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.56% and 98.87%; 29 of 30, 18 of 20 | `runs/verification.rst` |
| Sign-off | SIGNOFF PASS at each level from one clean `make signoff` | tile PASS (27) in the clean run; top PASS (29) on the fifth pass, not yet in the clean run | `runs/clean_signoff.rst` |

### Open items

- `make signoff` from a clean checkout has built the tile and passed its
  signoff run (commits 3ee8e93 and a6d3dd4); the whole top, its signoff
  run, the own checks and the hand-off views remain
  (`runs/clean_signoff.rst`).
- The control section is now a region for the top's global placement
  (commit d08a7ca): all 4,195 of its registers lie in it through the tree
  and global route (781 outside without it), with setup +9.1 ps, hold
  +14.8 ps and no overflow at global route on the signed-off tile's views.
  It has not been routed; the clean run places the top again with it.
  Placement ends at -90 ps on the scan returns to `scan_out`, whose
  repeaters stand up to 640 um apart, which global route's repair brings to
  +17 ps; why they spread is not yet known (`runs/top_control_placement.rst`).
- Mutants: three survivors that no port can show (see
  `runs/verification.rst`) stay survivors because signoff's prover left them
  undecided.
- Figures through the SRAM pins rest on its typical-only timing view and are
  estimates. Signoff counts each SRAM at its Liberty view's 5.84 mW plus the
  3 mW of the limits file, more than the 3 mW of the specification.
- The block's own views (`make handoff`) are measured against flat timing
  and held to no figure (`doc/integration.rst`, Timing views).

## Use

The project needs these tools as installed on the machine: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
KLayout, Python 3 with NumPy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run`): model tests, signoff lock, design, bench, coverage and mutants (beside the tile's placement), the tile through placement, the floorplan and scan check, and `signoff --early` on both levels; 1,748 s on a clean clone of commit 3aa597f, now with the top placed on the early views and held to the floorplan check |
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
