Top, third pass
===============

The second pass (run record "Top, second pass") left three of signoff's
checks open: setup at SS, IR drop and clock slew. The top was built again
from its floorplan on the same tile views (the tile of commit d85387f) with
these changes (commit 643a3ea):

.. list-table::
   :header-rows: 1

   * - Miss in the second pass
     - Cause
     - Change
   * - setup at SS, -86.9 ps (``ctl_valid`` broadcast into tile 0)
     - the seven broadcast runs lay side by side on M7 at minimum spacing;
       extracted, each 170 um stage took 80 to 100 ps (33 to 48 fF)
       against the double-spaced trunk's 46 to 52 ps
     - the broadcast nets get the trunk's rule (double spacing) before
       global route
   * - IR drop 1.679% (11.8 mV) at the SRAMs' supply pins, limit 1.5%
     - each SRAM (8.84 mW in signoff: 5.84 from its Liberty view and the
       3.0 that the limits file adds) was fed over five M6 straps from M7
       straps at its edges, through four narrow M5 stripes
     - a VDD/VSS pair of M7 straps over the middle of each SRAM, and the
       SRAM grid's M5 stripes at half the pitch (1.08 um)
   * - clock slew at TT, 86.4 ps against 60, five control flops
     - the two SRAMs' four clock pins (25 fF each) hung on the leaf nearest
       to them, so that one leaf net carried 109 fF
     - each SRAM's clock pins get a BUFx12f of their own beside the SRAM,
       fed from the input of that leaf buffer
   * - flat hold at FF, -2.2 ps (``ld_addr[0]_reg`` into tile 0)
     - the tile views leave out the derates, and the route took 9.5 ps of
       the 10 ps hold margin
     - global-route hold repair with a 15 ps margin

The drop was examined first with the same solver on the floorplan's grid,
with only the SRAMs' and tiles' power: 11.7 mV as built, 8.1 mV with the
M7 pair alone, 9.6 mV with the denser M5 alone and 5.8 mV with both.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
   * - placement (ideal clocks)
     - -5.6 / -6.5
     -
     - not run
   * - clock tree (2,950 hold buffers)
     - estimate on placement parasitics
     -
     - not run
   * - global route, before repair
     - -12.7 / -24.6
     - +1.1
     - 0
   * - global route, after repair (753 hold buffers)
     - +3.0 / 0
     - +13.4
     - 0
   * - extracted (flow's report)
     - +32.2 / 0
     - -0.7 (``sym_data[285]`` into tile 8)
     - 

Detailed route and extraction
-----------------------------

Detailed routing (11 threads) took 2 h 49 min, beside the tile's detailed
route at 8 threads, and ended clean: 10,270 violations after the first
pass, then 856, 450, 18, 10, 10 and 0, with no antenna violation. The
broadcast nets' double spacing cost the router nothing visible. Extracted,
the setup WNS at SS went from -86.9 ps to +32.2 ps; the worst path now runs
inside the control section, from ``u_ctrl.force_exponent[1]_reg`` to a
clock gate's enable.

Signoff
-------

One whole ``signoff run`` (``-j 11``, ``--record``) with the pending list
cleared of the three rows above: SIGNOFF PASS, 29 checks passed, in 101
minutes. Figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass
     - Third pass
   * - setup at SS (tiles by their views)
     - -86.9 ps
     - +32.2 ps
   * - hold at FF
     - +0.47 ps
     - +2.9 ps (``ld_data[27]_reg`` to ``u_config.force_weight[61]_reg``)
   * - IR drop, VDD / VSS
     - 1.679% (11.8 mV) at the SRAMs
     - 0.83% (5.8 mV) / 0.74% (5.2 mV), still at the SRAMs
   * - clock slew at TT
     - 86.4 ps (limit 60)
     - 30.8 ps
   * - drc
     - pass
     - pass (439 of 2,193 windows, signoff's draw; 166,374 markers in
       17 rules that stock blocks break too, not judged)
   * - lvs
     - pass
     - pass

A first whole run, started with the old pending list, was stopped after
its slack, clocks and ir checks had failed only on those stale rows.

Own checks
----------

``make checks`` and ``make scan-check`` on the extracted top (tile of commit
d85387f):

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass
     - Third pass
   * - flat timing, setup at SS
     - -114.4 ps (``ctl_valid`` broadcast into tile 0)
     - -0.4 ps (``sym_data[9]`` into tile 0)
   * - flat timing, hold at FF
     - -2.2 ps (``ld_addr[0]_reg`` into tile 0)
     - +1.8 ps (``sym_data[285]`` into tile 8)
   * - shift mode, setup and hold
     - pass
     - pass (hold +4.4 ps at FF)
   * - insertion delay at SS (limit 595)
     - 648.8 ps
     - 656.0 ps
   * - skew at SS / FF (limit 100)
     - 101.2 / 71.8 ps
     - 97.1 / 70.0 ps
   * - decision registers from the mean at FF (limit 30)
     - +32.7 ps
     - +31.0 ps (tile 5)
   * - model against flat at the tile pins (limit 10)
     - up to 66 ps
     - up to 69.1 ps (``ld_in_data[30]`` of tile 0, func SS)
   * - cells, SLVT share
     - pass
     - pass (top 28,126 own cells, 8.6% SLVT; tile 20.0%)
   * - scan shift, both levels
     - pass
     - pass

The flat setup miss is the views' optimism at the tile's inputs: with the
tiles as models the same path had 36.8 ps more slack, and the top's repair
never saw it. The insertion delay rose by 7 ps: the latest flops are the
control section's, behind ``u_force_gate`` (656.0 ps), and the tile pins
came 4 to 13 ps later than in the second pass. Both are taken up in the
fourth pass (run record "Top, fourth pass (to global route)").

Figures on paths through the SRAM pins rest on its typical-only timing view
and are estimates.
