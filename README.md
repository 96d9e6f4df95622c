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

<img src="runs/sinopia_sdm_clean_control.png" width="480" alt="routed top, control section and tile 0">

The routed top's control section (161.08 um wide) with tile 0 above it, from
the run that signed the design off (commit d8b6b67). The whole column and the
routed tile are pictured in `runs/`.

## Status

The design is signed off. One `make signoff` from a clean checkout gave
SIGNOFF PASS at both levels, with the die-area goals met, and every own
check passing (run record "Clean make signoff"). That run was made by
clones of successive commits working on one build folder, each resuming
from the stages and signoff runs whose inputs were unchanged by content
hash: the tile's stages and its signoff run were built by clones of
commits 3ee8e93 to 9ec930f and reused unchanged by the clone of commit
d8b6b67, which built the top from placement to GDS, ran its signoff run
and the own checks, and made the hand-off. Release 1.0 is that design, and
release 1.0.1 is the same design with added tests and corrected hand-off
notes (section Releases).

The figures below are from that run: the tile's databases with its signoff
run at 9ec930f, the top's databases, signoff run and own checks at
d8b6b67. The rebuild from an empty build folder for release 1.0.1 gave the
same databases and figures. The pass-by-pass history is in the run table
("Runs").

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS 0.63 V 100 C, hold at FF | 941 ps, uncertainty 28 / 8 ps | tile: setup +0.49 ps, hold +7.3 ps; top, tiles by their views: setup +40.7 ps, hold +7.0 ps (signoff) | clean run: tile 9ec930f, top d8b6b67 |
| Flat timing across the hierarchy | every mode at SS, TT and FF | func: setup +5.4 ps at SS, hold +7.0 ps at FF; shift: hold +20.2 / +11.8 / +7.0 ps at SS / TT / FF, every register timed | clean run, own checks d8b6b67 |
| Tile views against flat timing | 10 ps at every tile port | every port group within 5.1 ps in both modes at SS, TT and FF (worst `scan_` -5.1 ps, shift SS) | clean run, own checks d8b6b67 |
| Port budgets | symbols 425 ps in, LLRs 375 ps out, decisions 612 ps out | pass (signoff slack); decision port 167.8 ps setup slack at SS (flat); port skew 16.5 of 47.05 ps | clean run, top d8b6b67 |
| Insertion delay | 350 ps in a tile, 595 ps to any flop | tile 172.0 ps at SS (alone); 587.5 ps at SS to any flop, 453.4 ps at FF | clean run, own checks d8b6b67 |
| Skew | 80 ps in a tile, 100 ps overall | tile 36.1 ps; overall 53.4 ps at SS, 57.7 ps at FF | clean run, own checks d8b6b67 |
| Throughput | 16 symbols per cycle | 16 (bench figure `symbols_per_cycle`) | signoff bench, both levels |
| Latency | at most 8 cycles to decisions, 14 to LLRs | 7 and 13, checked in every bench cycle | bench |
| Tile outline | twice as wide as tall, 58% at start, at most 10,950 um2 | 147.96 x 73.98 um (10,946 um2), 58.0% at start, 66.9% routed | clean run, tile |
| Block outline | channels at most 10 um, at most 207,600 um2 | 161.08 x 1,288.44 um (207,544 um2), channels 3.78 um | clean run, top d8b6b67 |
| Routing layers | tile M1 to M5, block to M7 | as limited; routing, DRC and LVS pass at both levels (signoff) | clean run |
| SLVT share | at most 35% at each level | tile 19.8%, top 8.6% of its own cells | clean run, own checks d8b6b67 |
| Size | planned 27,000 a tile and 17,000 in control; signoff holds synthesis to 1.5 times the limits' cells | tile 44,928 synthesized, 53,751 routed; control 20,177 synthesized, top 28,320 own cells routed | clean run |
| CANDIDATES | planned 6, accepted 4 to 8 | 4, the value nearest the size estimate | run record "Tile size and CANDIDATES" |
| Static IR drop | 3% per rail, 1.5% a level, each SRAM at 3 mW | tile 0.49% on VDD, 0.78% on VSS; top 0.88% on VDD, 0.74% on VSS (each SRAM counted at 8.84 mW) | clean run |
| Power | none | 332.8 mW for the block, 19.2 mW a tile (signoff) | clean run |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | tile: 99.12% and 98.25%; 29 of 30, 20 of 20 with the bench of the tile alone (28 and 16 by the block's bench alone, which is what a release run counts); top: 99.56% and 98.87%; 29 of 30, 18 of 20 | each level's own signoff run: tile at 642031f (rebuild), top at d8b6b67 (clean run); run record "Bench, coverage and mutants" |
| Sign-off | SIGNOFF PASS at each level from one clean `make signoff` | tile PASS (27 checks; `--release` 28), top PASS (29 checks; `--release` 30); the same again in the rebuild from an empty build folder for release 1.0.1 | run records "Clean make signoff", "Rebuild from an empty build folder" and "Release runs" |

### Open items

- The scan check's Verilator build is racy: in the rebuild for release
  1.0.1 its hierarchical build verilated the tile twice at once and failed
  on a header cut short; rebuilt from nothing, it passed (run record
  "Rebuild from an empty build folder").
- Mutants: four survivors that no port can show stay survivors because
  signoff's prover left them undecided: one in the tile (31) and three in
  the top (run record "Bench, coverage and mutants"). A release run counts
  the block's bench alone, so there the tile shows the six survivors of
  that bench, five of which the bench of the tile alone catches.
- Figures through the SRAM pins rest on its typical-only timing view and are
  estimates. Signoff counts each SRAM at its Liberty view's 5.84 mW plus the
  3 mW of the limits file, more than the 3 mW of the specification.
- The block's own views (`make handoff`) are measured against flat timing
  and held to no figure (Integration, section Timing views).

## Releases

### Release 1.0.1

Release 1.0.1 is commit 642031f; commits after it change only this README,
`doc/` and `runs/`. Its design, RTL and databases are those of release 1.0.
It adds the bench of the tile alone (`make tile-bench`) to the tile's
signoff run and to CI, and corrects the hand-off: each SPEF is delivered
with an empty `*DATE` line, so that a hand-off rebuilt from the same
databases repeats every sha256, and the integration notes state the kit's
single RC set and each level's power breakdown.

Runs for it (run records "Rebuild from an empty build folder" and
"Release runs"): `make signoff` from an empty build folder, carried by
clones of release 1.0 and of 642031f on that one folder, rebuilt every
database of both levels byte for byte equal to release 1.0's. Its signoff
runs with `--record` gave SIGNOFF PASS, tile 27 checks and top 29, with
figures equal to release 1.0's, and every own check passed with the same
reports. Its hand-off of 31 files equals release 1.0's byte for byte except
the six SPEF files, now written without a date, so that a rebuilt hand-off
repeats every sha256. `signoff run --release` after the recorded runs:
tile SIGNOFF PASS, 28 checks, and top SIGNOFF PASS, 30 checks, each with
all 14 figures equal to the recorded run's.

To rebuild it: check out the commit, link `build/` to an empty folder, run
`make signoff`, then `make handoff-doc`, as for release 1.0.

### Release 1.0

Release 1.0 is the design at commit d8b6b67, the commit whose clean
`make signoff` signed off both levels; the commits that follow it up to
release 1.0.1 change only this README, `doc/` and `runs/`. Its RTL is the one frozen at commit 96c680f.
It hands the chip team, from `make handoff` on that run's databases, the
tile as a hard macro and the block as a whole: LEF, GDS, netlist, SPEF and
Liberty at SS, TT and FF, and standalone SDC of both modes at each corner,
listed with their sha256 and sources in `build/handoff/MANIFEST`. The
release notes ("Release notes") give the contents and figures, the
integration notes ("Integration") the pins, clocking, budgets,
power, reset and scan.

To rebuild it: check out the commit, link `build/` to an empty folder, run
`make signoff` (about ten hours of stages at 8 threads, then both signoff
runs, the own checks and the hand-off), then `make handoff-doc`, which
writes the tables of both notes from that run's reports.

Run for the release: both levels' signoff runs with `--record` (SIGNOFF
PASS, 27 and 29 checks), `signoff run --release` at both levels on the
signed-off databases (SIGNOFF PASS, tile 28 checks, top 30 checks; at each
level all 14 figures equal to the recorded run's; run record "Release runs"),
every own check, the floorplan and scan checks, and the hand-off (31 files), whose check of the block's Liberty against
flat timing finds every port group within 9.5 ps (worst: `llr_valid` and
`resp`, hold at SS; stated, not held to a figure).

## Use

The project needs these tools as installed on the machine: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
KLayout, Python 3 with NumPy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run`): model tests, signoff lock, design, bench, coverage and mutants (beside the tile's placement), the bench of the tile alone, the tile through placement, the floorplan and scan check, and `signoff --early` on both levels; 2,424 s on a clean clone of commit a8dc53e (empty HOME, at low priority beside the top's release run and the hand-off), with the top placed on the early views and held to the floorplan check |
| `make cases` | stimulus and expected outputs of every bench run, from the reference model |
| `make bench` | the bench on the RTL with Verilator, outside signoff |
| `make tile-bench` | the bench of the tile alone at the tile's pins, with the runs that the tile's signoff configuration lists |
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
