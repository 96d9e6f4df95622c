Tile size and CANDIDATES
========================

The first synthesis of the complete tile decided the number of candidate
levels. The tile was synthesized flat with each accepted value (Yosys, ABC
with the ASAP7 RVT library at SS, flops and clock gates included):

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - Cells
     - Flops and clock gates
     - Area (um^2)
   * - 4
     - 36,986
     - 4,689
     - 4,530
   * - 6
     - 44,839
     - 5,070
     - 5,342
   * - 8
     - 52,891
     - 5,454
     - 6,175

All three exceed the estimate of 27,000 cells, so the value nearest to it, 4,
was taken. At 6 the weighted-distance multipliers and squares took 14,300
cells and the per-bit minimums 7,700. The project's synthesis script, with
Booth multipliers and the delay-driven ABC script over LVT, RVT and SLVT,
gave 64,333 cells at 6, over the level's ceiling of 54,000. Booth encoding was
then dropped from the script.

With 4 candidates the project's flow gives 44,928 cells after synthesis
(44,110 without buffers and ties, 4,664 flops, 48 clock gates, 17.7% SLVT).
The control section counts 20,195 cells of its own logic at the top's
synthesis, against an estimate of 17,000 and a ceiling of 34,000.

Open: the tile's outline at 58% starting utilization is 147.96 x 73.98 um
instead of the planned 100 x 50 um, which lengthens the column to about
1.25 mm. See the clock trunk record.
