Top placement and clock trunk estimate
======================================

The top was synthesized with the tile as a black box (Liberty written from the
placed tile, one corner a session) and the control section flat, then placed
on the tile's abstract. The first placement let the router take the broadcast
trees up the west strip on M3, and the placed setup slack fell to -137 ps. The
broadcast nets are now seven built trees that repair leaves alone, and M3 is
closed in the west strip.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 161.082 x 1288.440 um (tile of 147.96 x 73.98 um, pitch 77.76 um)
   * - channels
     - 3.78 um
   * - control region utilization
     - 46.7% (cells, taps and SRAMs)
   * - placed cells (top's own)
     - 21,932 (3,315 um^2)
   * - setup WNS, TNS at SS
     - +6.3 ps, 0 (global-route parasitics, ideal clocks)
   * - global-route overflow
     - 0

In the first placement on the tile's views (a 158.22 x 79.11 um tile and a
1,390 um column) the worst paths were the reset broadcast from
``tile_rst_n_reg`` to tiles 2, 10, 4, 8 and 6 (+6.1 to +7.3 ps). The figures
above are from the placement on the current tile. The SRAM has only a typical timing view, so
figures through its pins are estimates.

Clock trunk
-----------

The planned tree was built by script in the floorplan database (BUFx12f
repeaters at most 240 um apart from the south port to a root at mid-column, a
binary tree with a buffer at each split, and the control's branch back down)
and timed at SS and FF with 5% derates, with wire at double width and spacing
(M7 6.25 ohm/um and 0.15 fF/um, M6 5.93 ohm/um and 0.16 fF/um).

.. list-table::
   :header-rows: 1

   * - Tile outline
     - SS early / late (ps)
     - FF early / late (ps)
   * - 100 x 50 um (planned)
     - 303-307 / 343-348
     - 191-196 / 216-221
   * - 158 x 79 um (first placement)
     - 418-428 / 472-484
     - 265-275 / 299-310
   * - 148 x 74 um (current)
     - 394-403 / 446-456
     - 247-256 / 279-289
   * - control branch point, 148 x 74 um tile
     - 400 / 452
     - 263 / 296

At the planned tile size the trunk meets the 360 ps of the plan. At the size
that 4 candidates give, every path needs over 1,200 um of wire and misses it by about 90 ps.
The insertion delay limit of 595 ps then leaves about 140 ps inside a tile.
This is open: it is decided at the clock tree, with the tile's outline and the
trunk's wire rule (the allowed widths on M6 and M7 are 0.032, 0.16 and
0.288 um, so a double-width rule must use 0.16 um).

The placed top, from ``build/sinopia_sdm/place.odb``:

.. image:: sinopia_sdm_place.png
