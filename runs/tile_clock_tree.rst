Tile clock tree, hand-built top
===============================

The flat top missed its insertion-delay limit (648.8 ps at SS against 595),
and the tile's own tree took 232 to 269 ps of it after extraction. Read on
the tile's placed database, the stock tree spent its time as follows at SS:

.. list-table::
   :header-rows: 1

   * - Segment
     - SS delay
   * - ``clk`` port driver, 75 um of wire to the tree's root in mid-die
     - 64 to 75 ps
   * - root, H-tree level and leaf above the clock gates, plus six delay
       buffers ahead of the 377 ungated registers to match them to the gates
     - 85 to 140 ps
   * - ICGx1_R
     - 32 to 42 ps
   * - subtree below the gate: root buffer, one or two levels, leaf
     - 60 to 85 ps

The tile holds 4,664 flops. 4,287 sit behind 48 clock gates (36 to 630
flops each), and the 377 ungated ones lie along the four edges next to the
ports. The tree builder treats the gates as sinks of the top tree and
balances the ungated registers against them with delay buffers.

``flow/sdm_tile/cts.tcl`` now builds the top of the tree itself and lets
the builder make only the subtrees:

1. The 10 gates with 100 flops or more become ICGx5_ASAP7_75t_SL. The small
   gates stay ICGx1, or their branches run early.
2. The ungated registers are split by location into four groups (k-means,
   one for each edge), each with a BUFx16f root at its centre.
3. ``clock_tree_synthesis -clk_nets`` builds the 48 gated nets and the four
   register nets, without ``-repair_clock_nets`` (it would buffer the port
   net) and without ``-balance_levels``.
4. Below each ICGx5 the builder's root buffer is removed, so that the gate
   drives the first level.
5. A BUFx16f root stands at the port, and five trunk buffers at the centres
   of its loads (k-means again). The group beyond two thirds of the width
   (the east gates and registers) is driven by a BUFx16f at the port,
   beside the root and from the port net, so that its 120 um of wire costs
   no extra stage.

Other constructions were tried first in scratch sessions on the same
placement (all trunks at the port, BUFx16f subtrees, ICGx3 and ICGx8 gates,
a repeater halfway to the far trunks, eight trunk groups); this one gave
the lowest maximum, with a skew near the stock tree's. Every figure below
is from the flow itself, run on the placed database of commit d85387f.

.. list-table::
   :header-rows: 1

   * - Stage
     - Stock tree: insertion SS min / max / mean, skew (ps)
     - Hand-built top
   * - clock tree, repaired (placement parasitics)
     - 259.2 / 290.9 / 273.6, 31.8
     - 156.8 / 192.9 / 176.2, 36.1
   * - extracted (flow's report)
     - 232 / 269 / 251, 40.8 (signoff)
     - 151.6 / 187.0 / 170.8, 35.3
   * - decision registers from the mean, SS / FF
     - +13.1 / +16.7 ps
     - -14.4 / -10.3 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow or violations
   * - global route, before repair
     - -34.9 / -14,151
     - +1.8
     - overflow 0
   * - global route, after repair
     - -25.8 / -289.0
     - +2.5
     - overflow 0
   * - detailed route (8 threads, 84 min beside the top's route)
     -
     -
     - 9,905, 1,142, 635, 19, 1, 1, 0; no antenna violation
   * - port buffers on the routed database (60 min)
     -
     -
     - 503, 218, 213, 6, 2, 2, 0
   * - extracted (flow's report)
     - -1.3 / -1.5
     - -3.7
     -

The routed tile has 52,527 cells (52,923 with the stock tree), 6,883 um^2,
20.2% SLVT. Its worst setup path runs from the square gate's branch to the
metric gate's branch (``u_metric.square_weight[13]_reg`` to
``metric[73]_reg``): the east trunk now brings the metric branch about 8 ps
earlier than before, and that path lost the skew it had used.

A whole ``signoff run`` of this tile (``-j 4``) passed placement, size,
structure, lvs, electrical, parasitics, corners, equiv, crossings,
exceptions, constrained, clocks, sdc, grid, routing, rtl, power, ir,
gatesim, drc and mutants, and missed slack: setup -1.3 ps at SS (2 of 9,376
endpoints) and hold -3.9 ps at FF (10 endpoints, the scan path from
``u_error_delay.g_stage[13].stage_data[33]_reg`` to
``g_stage[4].stage_data[37]_reg/SI``). Its design, bench and coverage checks
ran in a build folder whose bench vectors had not been generated and failed
on the missing files; run again once they were there (``--only
design,bench,coverage``), all three passed. The misses are left to a timing
ECO on the routed database, and the top has not yet been routed on this
tile's views.

Timing ECO
----------

``flow/sdm_tile/timing_eco.tcl`` is a stage of its own between the port
buffers and the final database (``make tile-timing-eco``). It extracts the
port-buffered database with the hand-off rules in a separate session,
repairs setup (sizing and faster flavors only, with 5 ps of margin) and
hold (10 ps of margin, since flat timing across the hierarchy has read hold
inside a tile a few ps worse than the tile alone), legalizes the new and
resized cells with every other cell locked, and routes again only the nets
of added, resized, moved or reconnected cells. Two first tries failed and
shaped it: extraction in the same session drops the router's patches from
the database, after which detailed routing found over a million violations
and crashed; and a cell sized up in place overlapped its locked neighbour,
which the fill's placement check stopped (DPL-0033).

.. list-table::
   :header-rows: 1

   * - Step (flow's figures)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - extracted, before repair
     - -1.3
     - -3.7
   * - after repair, new nets without wires
     - +4.3
     - +10.0
   * - routed again and extracted
     - +0.5
     - +8.4

Hold repair added 1,224 BUFx2 for the 1,255 endpoints within its margin
(the tool's summary line says 60), setup repair sized 3 cells up, swapped
the flavor of one and the inputs of 6, and 4,504 nets were routed again:
3,448, 291, 202 and 0 violations, no antenna violation, 55 minutes at 8
threads for the whole stage. The tile now has 53,751 cells, 249 under the
ceiling of 54,000 (the hold margin cost most of the 1,224 new ones),
6,972.5 um^2 and 19.8% SLVT; its insertion delay at SS is 151.2 to
187.2 ps (mean 171.1), skew 36.1 ps, and the decision registers sit
14.2 ps before the mean.

A whole ``signoff run`` of the tile after the ECO (``-j 3``, ``--record``,
about an hour beside the top's) ended in ``SIGNOFF PASS sdm_tile: 26 passed``:
setup +0.5 ps at SS, hold +7.3 ps at FF, power 19.2 mW, IR drop 0.49%,
drc and lvs pass. The three slack rows were removed from the pending list.

The tile after its timing ECO, from ``build/sdm_tile/final.def``:

.. image:: sdm_tile_eco_route.png

In the flat top of the fourth pass (run record "Top, fourth pass (to global route)") this
tile's flops see the clock at 538.9 to 583.0 ps at SS, with the tile pins
at 404.2 to 411.7 ps: the tile's own tree takes 170.5 to 171.5 ps there,
about 60 ps less than the stock tree's 221 ps in the third pass.
