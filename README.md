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

![routed tile](runs/sdm_tile_route.png)

The routed tile (147.96 x 73.98 um), before its port buffers were added.

![routed top, control section and tile 0](runs/sinopia_sdm_control.png)

The routed top's control section (161.08 um wide) with tile 0 above it; the whole
column is in `runs/sinopia_sdm_route.png`.

## Status

The design is not signed off. The tile is routed, extracted and streamed to
GDS, with its hand-off views (LEF, GDS, Liberty at SS, TT and FF, netlist,
SPEF, SDC), and its whole `signoff run` ends in SIGNOFF PASS. The top has
been placed, clocked and routed twice on the tile's final views; the second
pass (flow of commit 39ee7bf) routed clean, was extracted and streamed to
GDS, and went through one whole `signoff run` and the project's own checks. That
run ended in SIGNOFF FAIL with 22 checks passed, drc among them; it read the
first pass's pending list, whose mended rows failed as stale, and a run of
those checks with the new list leaves setup, IR drop and clock slew open.
Its misses are listed in `signoff/pending` and below. Figures come from the
runs recorded in `runs/`: the top's in `runs/top_second_pass.rst`, the
tile's on the database of commit d85387f.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 941 ps | tile routed and extracted (signoff): setup +2.6 ps, hold +2.8 ps at FF | `runs/tile_route.rst` |
| | | top routed and extracted (signoff, tiles by their views): setup -86.9 ps, hold met at FF; flat: setup -114.4 ps, hold -2.2 ps | `runs/top_second_pass.rst` |
| Throughput | 16 symbols per cycle | 16 (bench figure `symbols_per_cycle`) | bench, `runs/verification.rst` |
| Latency | at most 8 to decisions, 14 to LLRs | 7 and 13, checked in every bench cycle | bench |
| Tile cells | ceiling 54,000 (estimate 27,000) | 44,928 after synthesis, 52,923 routed | `runs/tile_route.rst` |
| Control cells | ceiling 34,000 (estimate 17,000) | 20,195 after synthesis | `runs/top_place.rst` |
| CANDIDATES | planned 6, accepted 4 to 8 | 4, the value nearest the size estimate | `runs/tile_candidates.rst` |
| SLVT share | at most 35% at each level | tile 20.0%, top 8.6% of its own cells, both routed (`make cell-check`) | `runs/top_second_pass.rst` |
| Tile outline | twice as wide as tall, 58% at start | 147.96 x 73.98 um, 58.0% at start, 66.0% routed | `runs/tile_route.rst` |
| Channels | at most 10 um | 3.78 um (die 161.08 x 1288.44 um) | `runs/top_place.rst` |
| Coverage | 90% of lines and branches | 99.56% and 98.87% | `runs/verification.rst` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `runs/verification.rst` |
| Tile insertion delay and skew at SS | 350 ps, 80 ps | 232-269 ps (mean 251), 40.8 ps (signoff) | `runs/tile_route.rst` |
| Insertion delay to any flop | 595 ps | 648.8 ps at SS, 483.1 ps at FF (flat, extracted), open | `runs/top_second_pass.rst` |
| Skew overall | 100 ps | 101.2 ps at SS, 71.8 ps at FF (flat, extracted); decision registers up to +32.7 ps from the mean at FF against 30, open | `runs/top_second_pass.rst` |
| Tile IR drop | 1.5% (block's share of 3%) | 0.49% | `runs/tile_route.rst` |
| Tile DRC, LVS, routing | no error | pass | `runs/tile_route.rst` |
| Tile signoff | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed (commit 076173f, same tile database as d85387f) | `runs/tile_route.rst` |
| Top DRC, LVS, IR drop | see the limits files | drc pass (439 of 2,193 windows, signoff's draw); lvs pass; IR drop 1.679% at the SRAMs against 1.5 (every other cell within 0.69%) | `runs/top_second_pass.rst` |

### Open items

- Clock insertion: the flat design's flops see the clock at up to 648.8 ps
  at SS against 595 (`make clock-check`). The tile pins get it at 403-420
  ps, and the tile's own tree takes up to 269 ps from its pin, with six
  `delaybuf_*_clk` buffers (about 85 ps at SS) between the pin and the
  ungated registers' root that balance them against the gated branches.
  Skew over all flops is 101.2 ps at SS against 100.
- Decision registers at FF: in tiles 0 to 7 they sit up to 32.7 ps after
  the mean over all flops, against 30 ps.
- Setup at SS: the control broadcast (`ctl_valid` and the others) misses by
  86.9 ps with the tiles' views and by 114.4 ps flat. Its runs lie on M7 at
  minimum spacing, and after extraction each 170 um stage takes 80 to 100
  ps, twice the double-spaced clock trunk's. Global route, which counts no
  coupling, had shown +3.2 ps.
- Hold at FF, flat: `ld_addr[0]_reg` into tile 0 misses by 2.2 ps; the
  tiles' views do not show it.
- The tiles' Liberty views are optimistic by up to about 66 ps at their
  pins: OpenSTA's `write_timing_model` leaves out the SDC's timing derates
  (`runs/checks.rst`). The top's signoff run times the tiles by those views,
  so flat timing (`make checks`) is the one to trust until the views carry
  the derates.
- IR drop: 1.679% (11.8 mV) at the SRAMs' supply pins against 1.5%; every
  other cell of the top is within 0.69%.
- Clock slew at TT: five control flops (`response_data_line[94]_reg` the
  worst) see 86.4 ps against 60; their leaf buffer stands about 1 um away,
  and the cause is not yet read.
- Mutants: three survivors that no port can show (see
  `runs/verification.rst`) stay survivors because signoff's prover left them
  undecided.
- Figures through the SRAM pins rest on its typical-only timing view and are
  estimates.
- Repeated script lines: the ordering of flops into chains
  (`flow/lib/scan.tcl`, `flow/sinopia_sdm/scan.tcl`) and the west strip's
  M3 closure (`flow/sinopia_sdm/place.tcl`, `flow/sinopia_sdm/groute.tcl`)
  should each become one procedure.
- `make signoff` has not run end to end from a clean checkout (the tile's
  and the top's routes take about two and a half hours together).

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
| `make tile-droute`, `tile-eco`, `tile-final`, `tile-views`, `tile-gds` | the tile's detailed route, port buffers, extraction, hand-off views (under `build/sdm_tile/views`) and GDS |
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
