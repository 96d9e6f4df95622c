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

![placed tile](runs/sdm_tile_place.png)

The placed tile (147.96 x 73.98 um) with its M5 supply straps.

## Status

The design is not signed off. Both levels are placed at full size at 941 ps,
and the tile has been through its clock tree and global routing (overflow 0,
setup WNS -22.6 ps at SS, hold +4.6 ps at FF). No level has been through
detailed routing, GDS or a whole `signoff run` yet. Figures below come from the runs recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 941 ps | tile placed: setup WNS -7.9 ps, TNS -225 ps | tile placement, `runs/tile_place.rst` |
| | | top placed on the tile's abstract: +6.3 ps, TNS 0 | top placement, `runs/top_place.rst` |
| Throughput | 16 symbols per cycle | 16 (bench figure `symbols_per_cycle`) | bench, `runs/verification.rst` |
| Latency | at most 8 to decisions, 14 to LLRs | 7 and 13, checked in every bench cycle | bench |
| Tile cells | ceiling 54,000 (estimate 27,000) | 44,928 after synthesis, 49,955 placed | tile placement |
| Control cells | ceiling 34,000 (estimate 17,000) | 20,195 after synthesis | top placement |
| CANDIDATES | planned 6, accepted 4 to 8 | 4, the value nearest the size estimate | `runs/tile_candidates.rst` |
| SLVT share | at most 35% at each level | tile 14.9% placed, control 6.8% placed | tile and top placement |
| Tile outline | twice as wide as tall, 58% at start | 147.96 x 73.98 um, 58.0% at start | tile placement |
| Channels | at most 10 um | 3.78 um (die 161.08 x 1288.44 um) | top placement |
| Coverage | 90% of lines and branches | 99.56% and 98.87% | `runs/verification.rst` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `runs/verification.rst` |
| Tile insertion delay and skew at SS | 350 ps, 80 ps | 259-291 ps, 31.8 ps | `runs/tile_cts.rst` |
| Insertion delay to any flop | 595 ps | about 740 ps estimated (trunk plus tile tree), open | `runs/tile_cts.rst` |
| Top skew, hold at the top, IR drop, DRC, LVS | see the limits files | not run | |
| Clock trunk at SS (plan) | 360 ps to a tile pin | 446-456 ps estimated at floorplan, open | `runs/top_place.rst` |

### Open items

- Clock plan: the tile is 73.98 um tall instead of the planned 50 um, so the
  trunk estimate (446-456 ps at SS) and the tile tree (259-291 ps) together
  exceed the 595 ps insertion limit. The trunk's double-width rule must also
  use an allowed M6/M7 width (0.16 um).
- Port buffers: signoff's electrical check asks for a buffer at every port
  that switches, and the decision registers drive `dec_data` directly so far.
- Top: the SRAM clocks, the control section's tree, the scan return down the
  west strip, hold repair and shift-mode timing are not built or checked yet.
- Mutants: three survivors that no port can show (see
  `runs/verification.rst`) stay survivors because signoff's prover left them
  undecided.
- Figures through the SRAM pins rest on its typical-only timing view and are
  estimates.
- `flow/lib/scan.tcl` and `flow/sinopia_sdm/scan.tcl` repeat the ordering of
  flops into chains; it should become one procedure.

## Use

The project needs these tools as installed on the machine: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
KLayout, Python 3 with NumPy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run`): model tests, signoff lock, design, bench and mutants, the tile through placement, the floorplan and scan check, and `signoff --early` on both levels |
| `make cases` | stimulus and expected outputs of every bench run, from the reference model |
| `make bench` | the bench on the RTL with Verilator, outside signoff |
| `make tile-place`, `make top-place` | each level through placement; every stage saves a database under `build/` |
| `make tile-check` | the tile's floorplan and scan targets on its placed database |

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
