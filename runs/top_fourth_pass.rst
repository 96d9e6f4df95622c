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
(``runs/tile_clock_tree.rst``). Also, 735 of the control section's 4,115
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

Not done: detailed route, extraction, signoff and the own checks of this
pass. The tile it uses still misses signoff's slack by 1.3 ps (setup) and
3.9 ps (hold), and needs its ECO first.
