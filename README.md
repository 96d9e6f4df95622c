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

The design is not signed off, since the project's own model-against-flat
check still misses. The tile with the hand-built clock tree and its timing
ECO (flow of commit ca56a7f) is routed, extracted and streamed to GDS with
its hand-off views, and its whole `signoff run` ends in SIGNOFF PASS (26
checks passed). The top's fifth pass (fourth pass's placement; from the
clock tree onward the flow of commit eb6a647, whose control section's tree
is built by hand as the tile's is, on that tile's views) routed clean, was
extracted and streamed to GDS, and its whole `signoff run` ends in SIGNOFF
PASS (29 checks passed). Its own checks pass
for insertion delay (583.2 ps at SS against 595), skew, flat timing across
the hierarchy in all six sessions, cells and scan shift; the tile views'
agreement with flat timing misses at 30 items. Every miss is listed in
`signoff/pending` and below. Figures come from the runs recorded in
`runs/`: the top's in `runs/top_fifth_pass.rst` (earlier passes in
`runs/top_fourth_pass.rst` and `runs/top_third_pass.rst`), the tile's in
`runs/tile_clock_tree.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 941 ps | tile of commit d85387f, routed and extracted (signoff): setup +2.6 ps, hold +2.8 ps at FF | `runs/tile_route.rst` |
| | | tile with the hand-built tree after its timing ECO (signoff): setup +0.5 ps, hold +7.3 ps at FF | `runs/tile_clock_tree.rst` |
| | | top, third pass, routed and extracted (signoff, tiles by their views): setup +32.2 ps, hold +2.9 ps at FF; flat: setup -0.4 ps, hold +1.8 ps | `runs/top_third_pass.rst` |
| | | top, fourth pass (signoff, tiles by their views): setup +13.3 ps, hold +3.1 ps at FF; flat: setup +5.0 ps at SS, hold -12.1 ps at FF | `runs/top_fourth_pass.rst` |
| | | top, fifth pass (signoff, tiles by their views): setup +37.5 ps, hold +4.0 ps at FF; flat: setup +4.9 ps at SS, hold +4.0 ps at FF, all six sessions pass | `runs/top_fifth_pass.rst` |
| Throughput | 16 symbols per cycle | 16 (bench figure `symbols_per_cycle`) | bench, `runs/verification.rst` |
| Latency | at most 8 to decisions, 14 to LLRs | 7 and 13, checked in every bench cycle | bench |
| Tile cells | ceiling 54,000 (estimate 27,000) | 44,928 after synthesis, 52,923 routed (52,527 with the hand-built tree, 53,751 after its timing ECO) | `runs/tile_route.rst` |
| Control cells | ceiling 34,000 (estimate 17,000) | 20,195 after synthesis | `runs/top_place.rst` |
| CANDIDATES | planned 6, accepted 4 to 8 | 4, the value nearest the size estimate | `runs/tile_candidates.rst` |
| SLVT share | at most 35% at each level | tile 19.8% (hand-built tree and timing ECO), top 8.4% of its own cells, both routed (`make cell-check`, fifth pass) | `runs/top_fifth_pass.rst` |
| Tile outline | twice as wide as tall, 58% at start | 147.96 x 73.98 um, 58.0% at start, 66.9% routed (hand-built tree and timing ECO) | `runs/tile_clock_tree.rst` |
| Channels | at most 10 um | 3.78 um (die 161.08 x 1288.44 um) | `runs/top_place.rst` |
| Coverage | 90% of lines and branches | 99.56% and 98.87% | `runs/verification.rst` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `runs/verification.rst` |
| Tile insertion delay and skew at SS | 350 ps, 80 ps | 232-269 ps (mean 251), 40.8 ps (signoff); with the hand-built tree and timing ECO 151.2-187.2 ps (mean 171.1), 36.1 ps (flow's report) | `runs/tile_route.rst`, `runs/tile_clock_tree.rst` |
| Insertion delay to any flop | 595 ps | 583.2 ps at SS (tile flops; control section up to 579.0), 449.3 ps at FF (flat, extracted, fifth pass) | `runs/top_fifth_pass.rst` |
| Skew overall | 100 ps | 65.0 ps at SS, 62.2 ps at FF (flat, extracted); decision registers 7.8 to 19.4 ps before the mean at SS (fifth pass) | `runs/top_fifth_pass.rst` |
| Tile IR drop | 1.5% (block's share of 3%) | 0.49% | `runs/tile_route.rst` |
| Tile DRC, LVS, routing | no error | pass | `runs/tile_route.rst` |
| Tile signoff | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed (hand-built tree and timing ECO, flow of commit ca56a7f); power 19.2 mW, IR drop 0.49% | `runs/tile_clock_tree.rst` |
| Top DRC, LVS, IR drop | see the limits files | drc pass (439 of 2,193 windows, signoff's draw); lvs pass; IR drop 0.83% (5.8 mV) on VDD, 0.74% on VSS, counting each SRAM at 8.84 mW (fifth pass) | `runs/top_fifth_pass.rst` |
| Top signoff | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (fifth pass); power 332.6 mW, clock slew 35.9 ps at TT. The fourth pass's whole run passed 28 checks and failed levels, judged while the tile's own run was unfinished; the third pass's was SIGNOFF PASS (29 checks) | `runs/top_fifth_pass.rst` |

### Open items

- Model against flat timing at the tile pins: 30 items over 10 ps on the
  fifth pass (51 on the fourth). The port budgets' reference now agrees
  (556.0 ps with the tiles as views, 560.6 flat, at func SS), so the
  `sym_`, `dec_`, `llr_` and `scan_` pins agree within 6.6 ps in func mode.
  The views themselves are pessimistic by up to 34.7 ps at `ps_in` and
  `ps_out` (1,564 pins at func SS), 47.6 ps at `ctl_valid` hold and 26.8 ps
  at `ld_in_valid` of tile 0; in shift mode `dec_` and `llr_` differ by up
  to 10.8 ps at SS and some checks exist in only one session
  (`runs/top_fifth_pass.rst`, `runs/checks.rst`).
- 735 of the control section's 4,115 registers are placed outside it, in
  the strips and the channel over tile 0. A region and soft channel
  blockages were tried at placement and dropped (`runs/top_fourth_pass.rst`).
- Mutants: three survivors that no port can show (see
  `runs/verification.rst`) stay survivors because signoff's prover left them
  undecided.
- Figures through the SRAM pins rest on its typical-only timing view and are
  estimates. Signoff counts each SRAM at its Liberty view's 5.84 mW plus the
  3 mW of the limits file, more than the 3 mW of the specification.
- Repeated script lines: the ordering of flops into chains
  (`flow/lib/scan.tcl`, `flow/sinopia_sdm/scan.tcl`), the west strip's
  M3 closure (`flow/sinopia_sdm/place.tcl`, `flow/sinopia_sdm/groute.tcl`),
  the removal of the root buffer below a resized clock gate
  (`flow/sdm_tile/cts.tcl`, `flow/sinopia_sdm/cts.tcl`; the top's version
  also takes it out below its register roots) and the locking of
  placed cells around an ECO's legalization (`flow/sdm_tile/eco.tcl`,
  `flow/sdm_tile/timing_eco.tcl`) should each become one procedure. Each
  sits in a stage's inputs, so the change waits for the next rebuild of
  that stage.
- `make signoff` has not run end to end from a clean checkout. It takes
  about seven hours here (the tile's and the top's detailed routes alone take
  1 to 3 hours each). Every stage of both levels now reruns only when the
  content of its inputs changes, so a `make signoff` in a fresh checkout of
  the same commit, with the same build folder, goes on from the last
  finished stage. One started from a clean checkout of commit eb6a647 at
  low priority beside the fifth pass, stopped once to free memory and
  resumed at the stage where it stopped, has built the tile through its
  detailed route: every stage's hash equals that of the signed-off tile's
  build, and the routed tile database is identical to it, byte for byte.
  The rest (the tile's ECO stages, views and signoff run, the whole top,
  its signoff run and the own checks) has not run from that checkout.
- The top's fifth pass reused the fourth pass's synthesis and placement,
  which were made on the views of the tile before its timing ECO; a rebuild
  from commit eb6a647 synthesizes and places on the ECO'd tile's views.

## Use

The project needs these tools as installed on the machine: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
KLayout, Python 3 with NumPy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run`): model tests, signoff lock, design, bench, coverage and mutants (beside the tile's placement), the tile through placement, the floorplan and scan check, and `signoff --early` on both levels; 953 s on a clean clone of commit 226d7be on an otherwise idle machine |
| `make cases` | stimulus and expected outputs of every bench run, from the reference model |
| `make bench` | the bench on the RTL with Verilator, outside signoff |
| `make tile-place`, `make top-place` | each level through placement; every stage saves a database under `build/` |
| `make tile-check` | the tile's floorplan and scan targets on its placed database |
| `make tile-droute`, `tile-eco`, `tile-timing-eco`, `tile-final`, `tile-views`, `tile-gds` | the tile's detailed route, port buffers, timing ECO, extraction, hand-off views (under `build/sdm_tile/views`) and GDS |
| `make top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final`, `top-gds` | the top's clock trunk and tree, global and detailed routing, its ECO stage, extraction and GDS on the tile's views; `make top-pictures` draws the routed top for `runs/` |
| `make scan-check` | shift simulation through every scan chain of the tile and the top |
| `make xcheck` | four-state Icarus run: no output unknown after reset |
| `make checks` | flat timing across the hierarchy, model against flat timing at the tile ports, clock tree, cell share and utilization |
| `make signoff` | every level to GDS, both `signoff run`s and the checks above |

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
