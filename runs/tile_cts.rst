Tile clock tree and global route
================================

The tile's tree was built from its west-edge clock pin with clock wires
estimated on M5 and BUFx12-class buffers. Right after the tree, with the port
budgets still counted from the ideal clock, setup read -274 ps and hold
-207 ps. Reading the constraints again once the tree was built, so that
``at_mean_arrival`` counts the budgets from the mean arrival at the flops,
took that to -42.8 ps and -55.4 ps before any repair.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion min / max / mean (ps)
     - Skew (ps)
     - Decision registers from the mean
   * - SS
     - 259.2 / 290.9 / 273.6
     - 31.8
     - +13.1 ps at the farthest
   * - FF
     - 151.0 / 181.9 / 163.1
     - 30.9
     - +16.7 ps at the farthest

Both are within the tile's limits (350 ps and 80 ps) but above the plan's
220 ps. With the trunk estimate of 446-456 ps at SS (top placement record),
the insertion delay to a tile flop reaches about 740 ps against the limit of
595 ps, so the split between the trunk and the tile trees is open.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Cells
     - Utilization
   * - clock tree, repaired (placement parasitics)
     - -2.0 / -27.5
     - +3.7
     - not run
     - 52,047
     - 65.6%
   * - global route
     - -39.8 / -16,155
     - -15.5
     - 0
     - 
     - 
   * - global route, after incremental repair
     - -22.6 / -258.5
     - +4.6
     - 0
     - 52,418
     - 66.0%

The worst path after repair runs from the square to the weighted metric
(``u_metric.square_weight`` to ``metric``). Detailed routing was not run, so
there is no DRC count yet. SLVT is 19.5% of cells.
