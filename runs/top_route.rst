Top clock tree, route, extraction and first signoff run
=======================================================

The top was rebuilt from synthesis on the tile's final views (port buffers
in, SIGNOFF PASS at the tile) with ``make top-groute`` (4 threads) and
``make top-route TOP_ROUTE_THREADS=8`` at commit b4c4c53, then extracted
and streamed with ``make top-final top-gds`` at commit 326da66 (the same
route script, its steps moved into procedures). The figures below come
from those databases, and the signoff runs on them are described
below.

The trunk has 26 SLVT BUFx12f repeaters at most 170 um apart, drawn at
minimum width with double spacing. The control section's branch ends in one
trunk buffer, below which the tree builder made the control's own tree
(gated nets listed, so that every clock gate's fanout got a tree). The two
SRAM clock pins were taken off before the tree and put on the nearest leaf
net after it. Trunk and broadcast nets now carry names apart from their
buffers (``clock_trunk_net_N``), so that SPEF node names are unambiguous.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
   * - placement (ideal clocks)
     - -74.5 / -115.9
     - 
     - not run
   * - clock tree, after repair (4,911 hold buffers)
     - -567.8 / -12,117
     - +4.9
     - not run
   * - global route, before repair
     - -36.2 / -787.1
     - -0.8
     - 0
   * - global route, after repair (77 hold buffers)
     - -27.3 / -269.2
     - +10.0
     - 0
   * - extracted, flow's two-corner session (tiles by their Liberty views)
     - -45.3 / -330.9
     - -8.9
     - 
   * - extracted, signoff (tiles by their Liberty views)
     - -45.3 (20 endpoints)
     - -1.9
     - 

Placement and the tree's stage are timed with placement parasitics, on
which the scan returns from tile 15 to ``scan_out`` (functional mode) are
the worst paths until global-route repair sizes them up. After extraction
the worst setup paths are the reset broadcast from ``tile_rst_n_reg`` into
tiles 8 to 11 (-45.3 ps) and the worst hold path is ``scan_in[7]`` to the
first flop of its chain in the control section.

Detailed route
--------------

Detailed routing took 1 h 53 min at 8 threads (for about 30 minutes it
shared the machine with another route) and ended clean: 8,026 violations
after the first pass, 1,044, 605, 9 and 0 after the next four, no antenna
violation, then fill in all three threshold flavors. The earlier top (commit
751fe86, at 6 threads) had 8,588 after its first pass and was stopped in its
second; the tile had a similar first pass (9,801) and routed clean in the
same number of passes, so that count was not a sign of trouble. After the
second pass, 514 of the 855 listed violations were M2 and M3 spacing and
end-of-line in the control section and 218 were V3 and V4 cut spacing at the
west edge's lane ports.

Hold repair after the tree inserted 4,911 buffers (5,039 before). Of the
chains of hold buffers in the earlier top, 1,521 ended on control flops'
scan-in pins, 429 on their data pins and 128 on the SRAMs' write data; the
kit's HB delay cells were tried for hold repair and the repair did not use
them, so that change was taken out.

Clock
-----

From the flat design with extracted parasitics (``make clock-check``, mean
of early and late arrival at the register clock pins, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile ``clk`` pins
     - Tile flops, min / max / mean
     - Control flops, min / max / mean
     - Insertion (limit 595)
     - Skew (limit 100)
   * - SS
     - 417.5 to 436.6
     - 601.5 / 657.4 / 627.6
     - 560.4 / 649.5 / 614.0
     - 657.4
     - 97.1
   * - FF
     - 320.4 to 338.1
     - 437.0 / 496.2 / 460.4
     - 421.9 / 491.6 / 456.6
     - 496.2
     - 74.3

Extraction gives the trunk about 60 to 75 ps less than the global-route
estimate did (493 to 499 ps at the tile pins), so the spread between control
and tile flops is now within the skew limit at both corners. Insertion delay
at SS is 62 ps over its limit; the tile's tree (221 ps from its pin to the
mean of its flops, 224 ps in the tile alone) is the part that can shrink.
At FF the decision registers of tiles 4 to 7 sit up to 35.8 ps after the
mean over all flops, against 30 ps.

The SRAM clock pins arrive 5.8 to 13.2 ps ahead of the flops' mean at SS.
Signoff's clock check also fails two control flops (``resp_data[8]_reg`` and
one other) on clock slew at TT (119 ps against 60): they sit in the east
strip beside tile 0 and hang on a leaf net whose buffer stands in the
control section, about 40 um away.

Signoff run
-----------

The signoff run on the final database of commit 326da66 was made in parts.
A whole run (``-j 4``) reached every check but drc and mutants in 24
minutes; drc then worked through the top's 439 windows at about two a
minute, and that run was stopped after 61 of them to leave the machine to
the others. The same database then went through ``signoff run --only drc -j
7`` (``build/signoff/sinopia_sdm_drc``) and through every other check in
one run (``--only`` all but drc, ``-j 6 --record``, ``build/signoff/
sinopia_sdm``), with the misses below listed in ``signoff/pending``.

The run of all checks but drc ended in ``SIGNOFF PARTIAL`` with 19 passed
(lock, size, design, structure, crossings, parasitics, corners, power,
routing, coverage, bench, macros, gatesim, exceptions, constrained, sdc,
mutants, levels, goals) and these open on their pending rows. The drc run
passed (3 of 3 items, 7,273 s at ``-j 7``): the deck ran on 439 of the die's
2,193 windows, which signoff draws, and 163,582 markers in 17 rules that
stock blocks break too were not judged; the SRAMs have no layout and were
taken as their LEF pins. Power is
334.5 mW (each tile at its own run's 19.33 mW, the SRAMs at their
estimates); its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Item and figure
     - Cause
   * - placement, grid, ir, lvs
     - taps: 1 cell on a well with no tap; VDD and VSS cut off at one cell;
       drop not computed (supply not in one piece); one n-well without tap
       and the cell's supply pins open
     - the trunk's first repeater, ``clock_trunk_0``, was placed half a
       micron above the clock port, below the core's first row
   * - electrical
     - slew at the port buffers of ``scan_out[0]``, ``[1]`` and ``[4]``:
       0.365 ns against 0.32 at SS
     - the scan returns' last repeater stood 213 to 277 um from the port
       buffer
   * - slack
     - setup func SS -45.3 ps (20 endpoints, TNS -331 ps); hold func and
       shift FF -1.9 ps
     - reset broadcast into tiles 8 to 11; ``scan_in[7]`` to its first flop
   * - clocks
     - port_skew func SS 49.9 ps against 47.05 (``visited[37]_reg`` at
       564 ps, mean 614); clock slew at TT 119 ps against 60 (two flops)
     - control flops early on the mean; the east-strip leaf net above
   * - equiv, rtl
     - 8 of 4,928 tile inputs differ: ``g_tile[0].u_tile/scan_in[0..7]``
     - scan insertion puts the control section's chain segment ahead of
       tile 0. ``[[inserted]]`` takes only top ports: a run that listed
       the tile pins there stopped with "matches no port of the final
       netlist"

An ECO stage on the routed database (``make top-eco``, flow/sinopia_sdm/eco.tcl)
moves every cell outside the core's rows into them, puts a repeater in the
middle of every scan return whose last wire is longer than 150 um (five of
the eight, 213 to 277 um) and a buffer ahead of every chain's first scan-in
pin, and routes the 28 changed nets again. Its edits and legalization ran
(21 cells, largest move 11.6 um), but its detailed route did not finish:
the router worked over the whole top again, left 331 violations after its
first pass (45 minutes at 8 threads) and took 7 minutes for the first tenth
of its second, so it was stopped. The stage is therefore not in the chain to
the final database, and the misses it addresses stay open. A route of the
changed nets alone, with the rest of the wiring held, is the next way to try.

The top after detailed route, fill and extraction: the whole column, then
the control section with tile 0 (``make top-pictures``):

.. image:: sinopia_sdm_route.png

.. image:: sinopia_sdm_control.png
