Own checks
==========

These are the checks that the project runs besides ``signoff``. Each was seen
to fail once on a bad input made in a scratch copy.

Scan shift (``make scan-check``) traces every chain in the netlists written
from the databases, then shifts random bits through both levels in Verilator
at 10 ns with ``scan_en`` high, and compares each chain's length and polarity
at ``scan_out`` with the trace. It ran on the tile's final database of commit
d85387f (after its port buffers) and on the top's placed database, since the
top has no routed database yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length
     - Result
   * - tile
     - 8
     - 583 flops each, inverted
     - pass
   * - top
     - 8
     - 524 or 525 control flops, then tiles 0 to 15: 9,852 or 9,853 flops
     - pass

The bad inputs were a flop with its scan enable tied low (chain 1 failed at
both levels), a disconnected scan input, a missing database and a simulator
error.

The four-state run (``make xcheck``) holds reset for the minimum two cycles
from unknown registers in Icarus, then runs 302 cycles of idle, reads,
writes, an APPLY and symbols. No output was unknown from R+4 on. Icarus
cannot read the control section's RTL (an unpacked array parameter), so the
control section comes from the synthesized netlist and the tiles from their
RTL. It failed, as it should, on a tile table-bank clock gate without its
reset term and on a control gate whose enable lost its reset.

The flat-timing, model-timing and clock checks (``make checks``) were built
and seen to fail on missing files and on a stand-in top with a stock clock
tree. They have not run on a routed top. The cell check passed on the tile
(19.5% SLVT before the port buffers, 66.0% utilization, 58.0% at the start).
