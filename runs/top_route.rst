Top clock tree and global route
===============================

The top was rebuilt from synthesis on the routed tile's views (commit
751fe86, ``make top-gds TOP_THREADS=6``): floorplan, placement, the
hand-placed clock trunk with the control section's tree, global route with
repair, and detailed route. Detailed routing had not finished when these
figures were taken, so there is no routed top, GDS or top signoff run yet.

The trunk has 26 SLVT BUFx12f repeaters at most 170 um apart, drawn at
minimum width with double spacing. The control section's branch ends in one
trunk buffer, below which the tree builder made the control's own tree
(gated nets listed, so that every clock gate's fanout got a tree). The two
SRAM clock pins were taken off before the tree and put on the nearest leaf
net after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
   * - clock tree, before repair
     - -701.9 / -24,965
     - -95.8
     - not run
   * - clock tree, after repair (5,039 hold buffers)
     - -706.6 / -11,744
     - -4.2
     - not run
   * - global route, before repair
     - -30.8 / -360.3
     - -2.7
     - 0
   * - global route, after repair (113 hold buffers)
     - -30.8 / -293.4
     - +10.0
     - 0

The run gave ``scan_out`` no output delay in the functional mode. Signoff's
sdc check wants a positive budget there, so the functional SDC now gives it
50 ps, which this run has not seen.

After the tree, the worst paths were the scan returns from tile 15 down the
west strip to ``scan_out`` in the functional mode. Repair at global route
sized them up, and the remaining worst paths are the control broadcast into
tiles 9 to 11 (``ctl_class[1]``, 16 tree buffers, -30.8 ps).

Clock arrival with global-route parasitics (late arrival, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile ``clk`` pins
     - Control section's registers, min / max / mean
   * - SS
     - 493.1 to 499.0
     - 612.7 / 713.4 / 666.8
   * - FF
     - 369.9 to 376.0
     - 454.6 / 520.2 / 488.3

With the routed tile's own tree (232 to 269 ps at SS from its pin), the tile
flops arrive at about 725 to 768 ps at SS. The insertion delay to any flop is
therefore about 170 ps over the 595 ps limit, and the spread between the
control's flops and the tile flops (about 155 ps) is over the 100 ps skew
limit. The trunk's eight stages cost 60 to 80 ps each with the wire on M6
and M7. At the extracted 12.5 ohm/um of M7, 1,300 um of repeated wire takes
at least about 450 ps, so the 595 ps limit needs a tile tree of about 140 ps
from its pin, against 232 to 269 ps now. Both are open.

Detailed route of the top ran at 6 threads. Its first pass took 70 minutes
and ended with 8,588 violations. Hold repair after the tree had added 5,039
buffers. Where they sit and which paths needed them has not been read yet.
