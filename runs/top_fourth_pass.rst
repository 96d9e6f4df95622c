Top, fourth pass (to global route)
==================================

The flat clock check of the second pass put the latest flops of the whole
design in the control section, not in the tiles: ``u_ctrl.u_config``'s
force registers at 648.8 ps at SS, behind ``u_force_gate`` (424 flops), while
the control section's ungated registers came at 547.6 to 604.6 ps. Grouped
by the gate that clocks them, the control section's flops arrived as follows
(flat, extracted, SS, ps):

.. list-table::
   :header-rows: 1

   * - Branch
     - Flops
     - Min / mean / max
   * - ``u_config.u_force_gate``
     - 424
     - 634.4 / 643.0 / 648.8
   * - ``u_estimator.u_result_gate``
     - 346
     - 622.4 / 628.2 / 633.6
   * - eight more gates of 100 flops or more
     - 115 to 194 each
     - 604.4 to 624.4
   * - 48 small gates
     - 8 to 56 each
     - 581.6 to 607.3
   * - ungated registers
     - 779
     - 547.6 / 578.1 / 604.6

The tree builder, given the gated nets with ``-clk_nets``, does not balance
the gated branches against the ungated ones. The large gates are ICGx1 with
a root buffer below them, the same cost that the tile's tree had
(run record "Tile clock tree, hand-built top"). Also, 735 of the control section's 4,115
registers lie outside it (445 of them ungated), in the strips beside tiles
0 and 1 and in the channel over tile 0, and the builder hung several of
their leaves on a level-2 buffer in mid-section, 100 to 140 um away.

Changes (commit 88ae6d4):

- Control gates of 100 flops or more become ICGx5 and the builder's root
  buffer below them is removed (10 gates).
- A control leaf 20 ps or more after the mean of the leaves moves to the
  nearest buffer of its level when that is 20 um nearer (6 of 50 leaves, all
  east-strip ones, to the buffer at the section's east end).
- The broadcast repeaters keep their size: repair had resized one into its
  neighbour's fixed slot, and the tree stage stopped on the overlap
  (DPL-0033).

Two ways of keeping the control section's registers out of the strips and
the channel were tried at placement and dropped: a region for the control
section's registers (global placement did not converge: overflow still
0.66 to 0.71 after 1,970 iterations, and the run was stopped), and soft
blockages over the channels (735 of the registers still lay outside the
section, and setup at placement went from -5.6 to -52.0 ps).

The pass was built on the hand-built tile's views (tile of commit 68dce7b,
with the derate-raised input checks), from synthesis to global route, in a
build folder of its own. The tile's views raise the input hold checks, so
the tree stage inserted 4,342 hold buffers (2,950 in the third pass).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
   * - placement (ideal clocks)
     - -7.7 / -7.7
     -
     - not run
   * - global route, before repair
     - -34.8 / -96.9
     - -1.7
     - 0
   * - global route, after repair
     - +12.5 / 0
     - +12.8
     - 0

In the placement estimate after the tree, the control section's latest
branch (``u_force_gate``) now ends at 877.2 ps and its ungated registers at
806.4 to 879.4 ps, against 907.8 and 797.0 to 895.5 ps in the third pass;
these estimates lie about 260 ps above the extracted flat figures.

Detailed route ran at 11 threads beside the tile's timing ECO and took
2 h 17 min: 11,046, 843, 579, 2, 1 and 0 violations after its six passes,
no antenna violation. The broadcast repeaters, kept under ``dont_touch`` at
the tree stage, were passed over by ``global_connect`` when the fill was
placed, and their supply pins stayed unconnected in the database (all 133);
the final stage now releases every ``dont_touch`` cell for one
``global_connect``. Extracted, with the views of the tile before its ECO
(flow's report): setup +47.1 ps at SS, hold +4.1 ps at FF.

Signoff
-------

The tile's timing ECO was run first (run record "Tile clock tree, hand-built top"), and the
top's final stage, GDS and signoff took that tile's views, now written as
tables over data and clock slew with early output arcs
(run record "Own checks"). One whole ``signoff run`` of the top (``-j 11``,
``--record``) beside the tile's (``-j 3``):

It passed 28 checks and failed one, levels: the tile's own run, started
beside it, had not finished when levels was judged, so no passing run of
the tile had yet judged the new tile GDS. Run alone once the tile's run had
passed (``--only levels``), levels passed. The whole run's power check
counted no tile for the same reason (25.1 mW, SRAMs and top cells only), so
power and ir were run again after it (``--only power,ir,levels``):
power 332.7 mW (each tile at the 19.22 mW of its own run), IR drop 0.83%
(5.8 mV) on VDD and 0.74% (5.18 mV) on VSS, both at the SRAMs, as in the
third pass. ``runs/signoff.csv`` holds the whole run's figures, its power
among them.

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass
     - Fourth pass
   * - setup at SS (tiles by their views)
     - +32.2 ps
     - +13.3 ps (``sym_data[16]`` into tile 0)
   * - hold at FF
     - +2.9 ps
     - +3.1 ps
   * - clock slew at TT
     - 30.8 ps
     - 29.0 ps
   * - drc
     - pass
     - pass (439 of 2,193 windows, signoff's draw; 165,682 markers in 17
       rules that stock blocks break too, not judged), 89 minutes
   * - lvs, equiv, mutants, gatesim, bench, coverage
     - pass
     - pass

The setup figure is 33.8 ps below the flow's +47.1 ps on the views of the
tile before its ECO. The worst path is a symbol input into tile 0, whose
check in the new views follows the input's slew and no longer counts the
derates on the tile SDC's reference register; the two effects were not
measured apart.

Own checks
----------

Clock check (``make clock-check``) and cell check on the extracted top, with
the flat sessions of func SS and FF:

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass
     - Fourth pass
   * - tile clock pins at SS
     - 415.8 to 428.4 ps
     - 404.2 to 411.7 ps
   * - tile flops at SS, min / max / mean
     - 600.0 / 649.6 / 625.4 ps
     - 538.9 / 583.0 / 563.0 ps
   * - control and top flops at SS, min / max / mean
     - 558.8 / 656.0 / 614.2 ps
     - 562.2 / 627.9 / 603.6 ps
   * - insertion delay at SS (limit 595)
     - 656.0 ps
     - 627.9 ps (``u_ctrl.force_gain[63]_reg``)
   * - skew at SS / FF (limit 100)
     - 97.1 / 70.0 ps
     - 89.1 / 76.6 ps
   * - decision registers from the mean at FF (limit 30)
     - +31.0 ps (tile 5)
     - -7.0 to -14.7 ps
   * - flat timing, func SS setup
     - -0.4 ps
     - +5.0 ps
   * - flat timing, func FF hold
     - +1.8 ps
     - -12.1 ps (``sym_data[58]`` into tile 1's input register)
   * - cells, SLVT share
     - top 28,126 own cells, 8.6%
     - top 27,629 own cells, 8.5%; tile 53,751, 19.8%

The tile's own tree took 60 ps out of every tile flop's arrival, and the
tile pins came 5 to 17 ps earlier, so the tiles now meet the insertion
limit with 12 ps to spare and the decision registers sit before the mean.
The control section has become the latest part of the design by 40 ps on
average: its branch point is matched to the tile pins, but below it the
builder's tree takes about 195 ps (three buffer levels above the clock
gates, then two below), against the tile's 155 ps. Since the top's own
flops lie later than the tiles', the mean clock arrival that the top's
port budgets count from is 29 ps later with the tiles as views (signoff:
only the top's own flops) than in the flat design at FF, and the symbol
inputs' hold, +3.1 ps in signoff, is -12.1 ps flat. Building the top of the
control section's tree by hand, as the tile's is, addresses both.

The shift simulation (``make scan-check``) passes at both levels: 8 chains
of 583 flops in the tile, and at the top 8 chains of 524 or 525 control
flops and then tiles 0 to 15 (9,852 or 9,853 flops), 10,365 shift cycles.

Flat timing across the hierarchy (``make flat-timing``, all six sessions;
worst slack, ps):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS / TNS
   * - func SS
     - +5.0
     - +21.4
   * - func TT
     - +155.5
     - +6.3
   * - func FF
     - +178.0
     - -12.1 / -1,159.4
   * - shift SS
     - +7,291.5
     - +33.8
   * - shift TT
     - +7,410.6
     - +7.6
   * - shift FF
     - +7,480.4
     - -9.1 / -634.1

Both hold misses are the symbol inputs into the tiles' input registers
(``sym_data[58]`` into tile 1 the worst), for the reason given above.

Model against flat timing (``make model-timing``, views over slew with
early arcs) fails on 51 items. The mean clock arrival that the port budgets
count from is 565.2 ps flat and 603.6 ps with the tiles as views at func SS
(38.5 ps; 28.5 at FF), and every ``sym_``, ``dec_`` and ``llr_`` pin moves
by 20 to 40 ps with it. Beyond that reference, the views are pessimistic
by up to 34.9 ps at ``ps_in_sum_y2[17]`` of tile 7, 47.2 ps at
``ctl_valid`` hold and 26.8 ps at ``ld_in_valid`` of tile 0, and in shift
mode 2,542 ``ld_``, 128 ``ctl_`` and 442 ``scan_`` checks have a slack in
only one of the sessions, as on the third pass (run record "Own checks").

The routed column and its control section with tile 0, from
``build/sinopia_sdm/final.def``:

.. image:: sinopia_sdm_pass4_route.png

.. image:: sinopia_sdm_pass4_control.png
