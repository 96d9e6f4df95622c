Clean make signoff
==================

The design is signed off by one ``make signoff`` from a clean checkout:
both levels from synthesis to GDS, both ``signoff run``\ s with
``--record``, every own check and the hand-off views. The run takes longer
than a working session here (about ten hours of stages at 8 threads, with
detailed routing at 8 for the tile and 11 for the top), so it is carried
across sessions. Every stage reruns only when the content of its inputs
changes, so a ``make signoff`` in a fresh clone of a later commit, with the
same build folder, goes on from the last finished stage and repeats only
the stages whose inputs that commit changed. The run that counts is the
last one; this record lists each stage, the commit whose clone built it and
the commits that reused it.

The build folder was new and empty when the first clone started.

Where it stands
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Built by
     - Time
     - Result
   * - tile synthesis, link
     - 3ee8e93
     - 5 min
     - 44,928 cells, 17.7% SLVT
   * - tile floorplan, placement
     - 3ee8e93
     - 11 min
     - 
   * - tile clock tree
     - 3ee8e93
     - 9 min
     - hold 3.5 ps at FF before repair
   * - tile global route
     - 3ee8e93
     - 17 min
     - 
   * - tile detailed route
     - 3ee8e93
     - 1 h 09 min
     - 0 violations, 0 antennas
   * - tile port buffers (ECO)
     - 3ee8e93
     - 48 min
     - 518 buffers, 0 violations
   * - tile timing ECO
     - 3ee8e93
     - 55 min
     - extracted -1.3 / -3.7 ps before repair; 1,224 cells added, 1,268
       changed, 4,504 nets routed again, 0 violations
   * - tile extraction, views, GDS
     - 3ee8e93, views and GDS again at a6d3dd4
     - 12 min
     - 
   * - tile signoff run (``-j 8``, ``--record``)
     - a6d3dd4
     - 28 min
     - SIGNOFF PASS, 27 checks passed: setup +0.49 ps at SS, hold +7.3 ps
       at FF, power 19.2 mW, IR drop within limit, die 10,946 um2 against
       the goal of 10,950; recorded figures equal the signed-off tile's
   * - top synthesis
     - a6d3dd4
     - 10 min
     - 20,177 cells
   * - tile views and GDS again (rules now keyed on content)
     - f31b53c
     - 8 min
     - Liberty at SS, TT and FF identical byte for byte to the signed-off
       tile's; the tile's signoff run kept (same content)
   * - top floorplan, placement (control section as a region)
     - f31b53c
     - 6 min
     - 21,660 cells, 3,291 um2; setup -90.0 ps on the scan returns (ideal
       clocks); all 4,195 registers in the section
   * - top clock tree
     - f31b53c
     - 3 min
     - 5,308 hold buffers
   * - top global route and repair
     - f31b53c
     - 13 min
     - overflow 0; setup -94.4 / +9.1 ps, hold +2.1 / +14.8 ps before /
       after repair; 740 hold buffers; registers at 566.9 / 598.8 / 615.9
       ps (min / mean / max, SS), tile pins 455.1 to 460.7
   * - top detailed route
     - f31b53c
     - 2 h 21 min at 11 threads
     - 13,935 -> 1,872 -> 1,410 -> 95 -> 11 -> 11 -> 0 violations, 0
       antennas; peak 14.3 GB
   * - top final (extraction), GDS
     - f31b53c
     - 3 min
     - setup +29.9 ps at SS, hold +8.4 ps at FF (flow's extraction)
   * - tile signoff run again (``-j 8``, ``--record``)
     - 9ec930f
     - 33 min
     - SIGNOFF PASS, 27 checks, figures equal to the first run's; it ran
       again because commit 9ec930f changed a file under ``tests/``, which
       the run reads
   * - top signoff run (``-j 8``, ``--record``)
     - 9ec930f
     - 2 h 11 min, drc 7,600 s of it
     - SIGNOFF FAIL: 28 passed, ``electrical`` failed (slew at 3 pins, in
       every mode and corner; below); setup +23.46 ps at SS
       (``scan_out[6]``), hold +9.94 ps at FF, power 332.9 mW, IR drop
       0.87% on VDD and 0.74% on VSS, die 207,540 um2 under its goal,
       drc and lvs pass; its figures went to the clone's
       ``runs/signoff.csv`` and are not committed, since the run failed
   * - own checks (``make own-checks``, beside the top's signoff run)
     - 9ec930f
     - about 1 h at ``-j 2``
     - flat timing, clock, cells, scan shift and four-state pass; model
       against flat fails 18 items (below)
   * - hand-off
     -
     - not run
     - the top did not pass
   * - top floorplan, placement (both fixes)
     - d8b6b67
     - 10 min at 4 threads
     - 21,704 cells, 3,302 um2, setup +0.3 ps (ideal clocks); 45 scan-return
       repeaters; all 4,195 registers in the section; database identical
       byte for byte to the one judged at global route for the fixes
   * - top clock tree
     - d8b6b67
     - 11 min
     - 5,077 hold buffers
   * - top global route and repair
     - d8b6b67
     - 12 min
     - overflow 0; setup -24.5 / +14.7 ps, hold +2.1 / +13.6 ps before /
       after repair; 743 hold buffers; 8 more scan-return repeaters;
       registers at 580.2 / 612.5 / 629.5 ps (SS), tile pins 455.0 to 460.3;
       database identical to the judged one
   * - top detailed route
     - d8b6b67
     - 2 h 35 min at 11 threads
     - 13,612 -> 1,730 -> 1,435 -> 35 -> 8 -> 8 -> 0 violations, 0
       antennas; peak 13.5 GB
   * - top final (extraction), GDS
     - d8b6b67
     - 3 min
     - setup +34.7 ps at SS, hold +10.1 ps at FF (flow's extraction)
   * - top signoff run (``-j 12``, ``--record``)
     - d8b6b67
     - 1 h 44 min, drc 6,226 s of it
     - **SIGNOFF PASS**, 29 checks passed: setup +40.7 ps at SS, hold +7.0
       ps at FF, worst slew 0.301 ns (limit 0.32), port skew 16.5 ps, clock
       slew 21.9 ps, power 332.8 mW, IR drop 0.88% on VDD and 0.74% on VSS,
       die 207,544 um2 under its goal of 207,600; figures recorded in
       ``runs/signoff.csv``
   * - own checks (``make -k own-checks``, beside the top's signoff run)
     - d8b6b67
     - 1 h 46 min
     - all pass: scan shift, four-state, flat timing (six sessions), model
       against flat (every group within 5.1 ps), clock tree, cells
   * - floorplan and scan checks (``make tile-check top-check``)
     - d8b6b67
     - 2 min
     - both pass on the placed databases
   * - hand-off (``make -j3 handoff``, then ``make handoff-doc``)
     - d8b6b67
     - 28 min
     - 31 files with their manifest; the block's Liberty against flat
       timing: every port group within 9.5 ps

Each tile database of the first clone (synthesis, floorplan, placement,
tree, global route, detailed route, port-buffer ECO, timing ECO, final
database and DEF, netlist and LEF views, Liberty at SS, TT and FF) is
identical byte for byte to the signed-off tile's build, which was made
stage by stage in earlier sessions on the flow of commit ca56a7f. The
extracted SPEF and the GDS differed only in their date stamps. Commit
f069c77 folded repeated script lines into procedures in the scan
stitching, the tree and both ECO stages, which are inputs of those stages,
so the identical databases show that the procedures run the same commands
in the same order.

The first clone's make was stopped as the tile's signoff run began, so that
the run would go on from a commit whose signoff runs are kept by content:
the GDS is now written without timestamps (b536671), and a level's signoff
run is repeated only when what it reads changes and counts as done only
after SIGNOFF PASS (d79af49). The second clone (a6d3dd4) reused every tile
stage by its hashes and wrote the views and the GDS again, since their rules
still went by dates then; commit b17e915 keys them on content too.

The tile's signoff run, from the signoff log:

::

  PASS  slack        30 of 30 items passed, 148 s
  PASS  drc          3 of 3 items passed, 1040 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Third and fourth clones
-----------------------

The third clone (f31b53c) reused every tile stage and the tile's signoff
run, wrote the tile's views and GDS once more (their rules had just been
keyed on content; the Liberty came out identical to the signed-off tile's),
and built the whole top from placement to GDS. Before its make reached the
top's signoff run, a fault that would have stopped the own checks was found
by reading them: the four-state check refused a netlist older than any RTL
file by date, and a fresh clone gives every source a new date, so it failed
every clone of a built tree. Commit 9ec930f takes the netlist from the
top's synthesis stage instead, which reruns when the RTL's content changes.
That commit changes a file under ``tests/``, which both signoff runs read,
so the tile's signoff run ran again in a fourth clone (9ec930f), beside the
top's detailed route, and passed with the same figures. The third clone's
make was stopped as the top's signoff run began, and the fourth clone ran
the top's signoff run and, beside it, ``make own-checks``.

Failure: slew on two scan-return wires
--------------------------------------

The top's signoff run failed ``electrical`` in every mode and corner:

::

  FAIL  electrical   7 of 13 items passed, 226 s
          fail slew/func/SS: 3 pins over; worst place3065/A 0.4158 ns (at most 0.32), wire3248/A 0.4122 ns (at most 0.32)
          fail slew/func/FF: 3 pins over; worst place3065/A 0.41 ns (at most 0.32), wire3248/A 0.3991 ns (at most 0.32)
  ...
  PASS  drc          3 of 3 items passed, 7600 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF FAIL sinopia_sdm (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The three pins are repeater inputs on the scan returns, which run from tile
15's north end down the west strip to the ports on the south edge, about
1,250 um. On ``scan_out[6]``, ``wire8620`` (x 6.8, y 624.2) drives
``wire3248`` (24.2, 350.7), which drives ``place3065`` (7.0, 72.9): two
wires of about 290 um, each 0.20 ns of delay at SS; the third pin,
``place3112`` (0.388 ns), ends a 286 um wire on ``scan_out[2]``. The path
itself met setup (+23.5 ps). The flow's own extraction in the final stage
gives the same slews (415.78 ps at ``place3065/A``), but its report showed
only slack; global route's repair (slew margin 10%) passed these wires on
its estimate.

Cause, from the placement log: setup repair at placement (``repair_timing
-setup``) worked on eight violating endpoints, the worst ``scan_out[5]``
(-218.0 to -132.6 ps on the placement estimate), and removed 57 buffers on
the way; the repeater that placement then added went only into the last
wire before each port buffer (one, on ``scan_out[1]``). This left wires of up to 642 um
(``scan_out[5]``, ``place3083`` to ``place3077``), which is also why
placement ended at -90.0 ps (run record "Top, control section placement",
where the cause was open). Global route's repair split the longest of them,
not the 290 um ones.

Fix (commit 11a29e8): ``repeat_scan_returns`` (``flow/sinopia_sdm/repairs.tcl``)
now walks each return from its port buffer back to tile 15's pin and splits
every wire longer than 150 um into equal steps, both at placement (after
setup repair) and again at the end of global route's repair; the final
stage's report lists slew and load violators. Judged at placement and
global route on the same floorplan and views, in a build folder of its own
(4 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (third clone)
     - After (commit 11a29e8)
   * - placement: worst setup (ideal clocks)
     - -90.0 ps (``scan_out[5]``)
     - +0.3 ps; 45 repeaters added on the eight returns
   * - global route: setup before / after repair
     - -94.4 / +9.1 ps
     - -24.3 / +10.2 ps; 8 more repeaters
   * - global route: hold after repair
     - +14.8 ps, 740 hold buffers
     - +14.9 ps, 743 hold buffers

Routed with the fix in the fifth clone (section "Fifth clone: signed off").

Failure: model against flat timing at the port groups
-----------------------------------------------------

``make own-checks`` on the third clone's top: flat timing passes in all six
sessions (func setup +5.1 ps at SS, hold +7.3 ps at FF; shift hold +21.4 /
+13.8 / +7.3 ps at SS / TT / FF), the clock check passes (insertion 580.3
ps at SS against 595, skew 64.7 ps; 447.0 and 62.5 ps at FF), the cell
check passes (tile 19.8% SLVT, top 28,497 own cells, 8.3% SLVT). The model
check fails 18 items, in the groups whose paths start or end at the
block's ports:

::

  func SS: worst setup 5.10 flat and 23.46 with the models, hold 21.40 and 22.60, mean clock arrival 557.47 and 542.49
    group           pins  untimed    setup     hold  over   worst pin
    sym_             512        0    +21.0    -10.4   512   g_tile[0].u_tile/sym_data[24] (slack)
    dec_             192        0    -18.8    +12.7   192   g_tile[8].u_tile/dec_data[2] (slack)
    llr_            1152        0    -18.8    +12.7  1152   g_tile[0].u_tile/llr_data[31] (slack)
    ps_in/ps_out    6208      194     +2.2     +2.8     0   g_tile[4].u_tile/ps_in_sum_y2[34] (slack)
    ld_in/ld_out    1344       42     +2.3     +2.5     0   g_tile[3].u_tile/ld_out_addr[1] (slack)
    ctl_              80        0     +1.8     +0.5     0   g_tile[0].u_tile/ctl_valid (slack)
    scan_            272       16    -18.8    +12.6     8   g_tile[15].u_tile/scan_out[3] (slack)

Every group inside the block (partial sums, loader, control, reset) agrees
within 2.9 ps. The port groups differ by about the difference of the two
sessions' mean clock arrival, from which the port budgets count: 15.0 ps
at SS (557.47 flat, 542.49 with the tiles as views), 10.2 ps at TT and
8.0 ps at FF, against differences of +21.0 / -18.8, +13.9 / -12.4 and
+11.1 / -9.7 ps. With the tiles as views the mean is taken over the top's
own 4,195 registers only; flat, over all 78,819 flops, of which the tiles'
74,624 arrive at 558.3 ps on the mean at SS and the control section's at
542.5 (clock check). On the fifth pass the section's flops came later than
the tiles' (up to 579.0 ps), and the two means lay within a few ps; the
control section's region puts its registers together, nearer the branch
point, and 15.8 ps earlier than the tiles' flops. Left over after the mean
difference: 6.0 / 3.8 ps at SS, 3.7 / 2.2 at TT, 3.1 / 1.7 at FF.

The views are not the cause, so they stay; the miss is in the design's
clock balance, which puts the only registers that model-based timing sees
15.8 ps (SS) and 8.4 ps (FF) ahead of the tiles' flops. Fix (commit
31c6399, ``flow/sinopia_sdm/trunk.tcl``): one more trunk buffer
beside the control branch's buffer in the west strip, which then drives only
it, so that the section's tree starts one light stage later. Judged at the
tree and global route on the placement with the scan-return fix, in the
same build folder: the gap is read as the section's mean arrival against
the tile pins' mean plus the tile's 154.7 ps from pin to mean flop (flat, SS).

.. list-table::
   :header-rows: 1

   * - Global route, after repair
     - Scan-return fix only
     - With the branch stage
   * - section's registers, SS: min / mean / max
     - 566.9 / 598.8 / 616.0 ps
     - 580.2 / 612.5 / 629.5 ps
   * - tile pins, SS
     - 455.1 to 460.3 ps
     - 455.0 to 460.3 ps
   * - tiles' flops on the mean, SS (pins' mean + 154.7)
     - about 612.4 ps, 13.6 ps after the section
     - about 612.4 ps, 0.1 ps before the section
   * - section's registers, FF: mean
     - 444.5 ps
     - 453.7 ps
   * - setup / hold after repair
     - +10.2 / +14.9 ps
     - +14.7 / +13.6 ps
   * - hold buffers at the tree / global route
     - 5,307 / 743
     - 5,077 / 743

The stage moves the section's mean by 13.7 ps at SS and 9.2 ps at FF on
global-route parasitics; extracted, the section's flops then come about 2
ps before the tiles' at SS and 1 ps after at FF, if the stage's delay
carries over as it did between the tree's estimate (+13.6 / +9.2 ps) and
global route. Left over in the port groups would then be about 8 ps at most
(the 6.0 ps above plus 1.7), under the 10 ps limit with little to spare;
only the routed, extracted top will tell.

Scan shift and four-state checks, run after the others (``make
own-checks`` stops starting jobs once one fails, so they were run again
with ``make -k scan-check xcheck``): both pass. Every chain of both levels
shifts its full length (tile 8 chains of 4,664 flops; top 8 chains of
78,819 flops, 9,853 cycles each, 37 s of simulation), and no output is
unknown from cycle 4 to 301 after the first reset cycle (18 s).

Fifth clone: signed off
-----------------------

A fresh clone of commit d8b6b67 (both fixes, and only records and the
README since) ran ``make signoff`` in the same build folder. It reused every
tile stage, the tile's views and GDS and the tile's signoff run (same
content; "a signoff run of the same content passed before"), and the top's
floorplan and synthesis, and built the top again from placement, whose
inputs the fixes had changed. Its placed and globally routed databases are
identical byte for byte to the ones on which both fixes were judged. Once
the top's signoff run had begun, the make was stopped and the same target
started again at 12 jobs (``make signoff-top THREADS=12``; the thread count
of signoff's jobs enters no stage's hash), with ``make -k own-checks``
beside it.

The top's signoff run, from its log:

::

  PASS  electrical   13 of 13 items passed, 156 s
  PASS  slack        36 of 36 items passed, 159 s
  PASS  clocks       10 of 10 items passed, 718 s
  PASS  power        3 of 3 items passed, 722 s
  PASS  ir           2 of 2 items passed, 1021 s
  PASS  mutants      2 of 2 items passed, 1181 s
  PASS  lvs          7 of 7 items passed, 1590 s
  PASS  drc          3 of 3 items passed, 6226 s
          note: the deck ran on 439 of the die's 2193 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sinopia_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack at SS in the functional mode is +40.7 ps (``u_ctrl.force_exponent[0]_reg``
to a clock gate's enable in the configuration block), hold +7.0 ps at FF
(``u_ctrl.response_line[2]_reg`` to a staged weight's scan input). The
worst slew is 0.301 ns at a logic pin (limit 0.32): the scan returns are
off the list. Port skew is 16.5 ps of 47.05, clock slew 21.9 ps at TT.

Own checks on this top (``make -k own-checks``, 1 h 46 min beside the
signoff run), every one PASS:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, six sessions
     - func setup +5.4 ps at SS (inside tile 0), hold +7.0 ps at FF; shift
       hold +20.2 / +11.8 / +7.0 ps at SS / TT / FF; every driver with
       parasitics
   * - model against flat
     - every group within 5.1 ps in every session (limit 10): at func SS
       ``sym_`` +4.3, ``dec_`` -2.2, ``llr_`` -2.3, ``ps_`` +2.2 / +2.9,
       ``ld_`` +2.5, ``scan_`` +2.9 ps; shift SS ``scan_`` -5.1 ps; mean
       clock arrival 562.82 flat against 561.97 with the views (SS), 422.10
       against 423.82 (FF)
   * - clock tree
     - insertion 587.5 ps at SS (limit 595), skew 53.4 ps; FF 453.4 / 57.7
       ps; tile flops 562.9 ps on the mean at SS, control section 562.0
   * - cells
     - tile 19.8% SLVT; top 28,320 own cells, 8.6% SLVT; utilization 87.4%
       with the tiles and SRAMs
   * - scan shift
     - tile 8 chains of 583 flops; top 8 chains of 9,852 or 9,853 flops,
       all shift their length with the expected polarity
   * - four-state
     - no output unknown in cycles 4 to 301 after the first reset cycle
   * - floorplan and scan (``make tile-check top-check``)
     - tile: placed utilization 63.1%, pins, partners, straps, 4,664 of
       4,664 flops chained; top: 16 tiles, 0 of 4,195 registers outside the
       section

The branch stage of commit 31c6399 did what it was judged to do: the
section's registers now arrive 0.9 ps before the tiles' flops on the mean
at SS (562.0 against 562.9) and 1.8 ps after them at FF, against 15.8 and
8.4 ps before them in the third clone. The insertion delay rose by 7.2 ps
to 587.5 ps at SS, 7.5 ps under its limit, set by tile flops.

The hand-off (``make -j3 handoff``, 28 min, after the signoff run had
passed) wrote the views of both levels, 31 files, into ``build/handoff``
with their manifest at commit d8b6b67; ``make handoff-doc`` then wrote the
generated tables of the integration and release notes from the same
reports. The block's Liberty against flat timing at its ports (stated, not
judged): worst ``llr_valid`` and ``resp``, -7.7 ps setup and +9.5 ps hold
at SS in both modes, every other group within 5.1 ps; the interface
netlists agree with the full flat design within 0.14 ps.

A last ``make signoff`` in the same clone, after the hand-off, found every
stage and both signoff runs done by content ("a signoff run of the same
content passed before" for each level), ran the scan shift and four-state
simulations again (58 s and 20 s), judged the kept flat-timing, model,
clock and cell reports again (all PASS), rewrote the manifest, and ended
with exit status 0 after 4 minutes.
