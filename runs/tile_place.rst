Tile placement at 941 ps
========================

The first placement of the tile (6 candidates, commit of the first RTL)
reported a setup slack of -1,008 ps at SS. Every worst path started at
``scan_en``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: llr_data[62]_reg (rising edge-triggered flip-flop clocked by clk)
     500.0  500.0 v input external delay
   ...    1870.3 v llr_data[62]_reg/SE (SDFHx1_ASAP7_75t_L)
                            -1008.2   slack (VIOLATED)

The scan flops are swapped in after the constraints are read, and the repair
step had built a 38-buffer daisy chain on the enable. The flow now leaves
``scan_en`` free, so that shift paths get hold repair, with a setup false path
on it in the flow's own constraint step only. The sign-off SDCs hold it by case
analysis in each mode.

The second cause was synthesis. The partial-sum adders, whose inputs arrive
late from the neighbor tile, were mapped as ripple adders because the mapper
assumes that every input arrives at the start of the cycle. They are now
mapped for 560 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS (FF, ideal clocks)
   * - 6 candidates, first placement
     - 68,982
     - 61.6%
     - -1,008 ps
     - -1,950,878 ps
     - -9.5 ps
   * - 4 candidates, after repair_design
     - 49,903
     - 63.1%
     - -67.8 ps
     - -5,862 ps
     - -10.2 ps
   * - 4 candidates, after sizing and detailed placement
     - 49,903
     - 63.1%
     - -6.9 ps
     - -184 ps
     - -10.2 ps
   * - the same, chain outputs at 660 ps
     - 49,955
     - 63.1%
     - -7.9 ps
     - -225 ps
     - -10.0 ps

The worst remaining paths are the LLR scale, round and saturate stage
(-6.9 ps), the square of y in the slicer stage (-6.4 ps), the weight multiply
(-5.8 ps) and the phase error term (-5.8 ps), all within the 5% of the period
that placement allows. Hold is left to repair after the clock tree. No clock
tree or routing was run.
