Top, control section placement
==============================

On the fifth pass's placement (the fourth pass's, run record "Top, fourth pass (to global route)")
774 of the top's 4,195 registers did not lie wholly below tile 0, that is,
outside the control section. 732 of them are among the 4,115 named under
``u_ctrl`` (the fourth pass's record gave 735), and 42 are output registers of
the section that synthesis names at the top. After the tree, routing and the
final stage 773 were outside. By function, from the register names in the
placed database:

.. list-table::
   :header-rows: 1

   * - Function
     - Registers
     - Outside
     - West strip beside tile 0
     - Channel over tile 0
     - East strip beside tile 0
   * - Response: read word, data and valid delay lines, ``resp_data``,
       ``llr_resp``
     - 361
     - 282
     - 16
     - 186
     - 80
   * - Configuration: staged, next and in-force weights, status
     - 1,288
     - 280
     - 280
     -
     -
   * - Accumulator: slot and flag delay line matching the partial-sum chain
     - 1,588
     - 152
     - 109 (one more beside tile 1)
     - 42
     -
   * - Configuration capture, stage c1: ``in_word``, ``in_valid``, ``in_ovh``
     - 35
     - 34
     - 34
     -
     -
   * - Output valid delay lines, ``dec_valid``, ``llr_valid``
     - 11
     - 11
     - 10
     -
     - 1
   * - Loader: ``ld_data``
     - 47
     - 7
     - 7
     -
     -
   * - Sequencer and broadcast: ``ctl_slot``, ``ctl_acc``
     - 42
     - 6
     - 6
     -
     -
   * - Reset: ``rst_q3``, ``tile_rst_n``
     - 3
     - 2
     - 2
     -
     -
   * - Estimator
     - 820
     - 0
     -
     -
     -

No register exists for scan alone, and the SRAM interface registers (write
data and address, read data) all lay in the section. Only the capture
registers and the response registers belong at lane 0's pins. From the
section they keep 92.4 ps (``u_ctrl.in_ovh_reg``) and 121.0 ps
(``llr_data[30]``) of setup slack at global route, against 108.4 and 173.7 ps
on the fifth pass, so none is given an area outside the section.

Cause
-----

A region keeps every cell outside its group out of its area: global placement
counts it as blocked for them, and the legalizer refuses them. The fourth
pass's region held only the registers, so the section's other 15,982 cells
(2,484 um\ :sup:`2` with padding) were pushed into the strips and channels.
Run again on this synthesis without timing, the overflow outside the region
stayed between 0.63 and 0.71 until the run was stopped, while the region
itself converged at iteration 482::

     1350 |   0.6425 |  1.439327e+07 |   -0.14% |  6.52e+11 |
     1360 |   0.7074 |  1.382256e+07 |   -3.97% |  1.02e+12 |

With every cell of the section in the group and the region over the whole
section, placement converged, but the group's placement sees only its own
cells and the bounding box of its region. The SRAMs belong to no group
(``[INFO GPL-0017] Fixed instances area: 0.000 um^2`` for the region). In
runs without timing, 1,733 cells lay on them after global placement, 1,782
with the region cut around them, and 92 without a region. The legalizer moved
those cells into the gap between the SRAMs, which came to be 93% under cells,
and east of them (80%). The fold's adders then ran back and forth across the western
SRAM: the worst path, ``u_ctrl.u_accumulator.c_read[96]_reg`` to
``u_ctrl.fold_p2[51]_reg``, missed by 519.4 ps, and the global route was
congested (``[WARNING GRT-0115] Global routing finished with congestion``).

Change
------

In the flow of commit d08a7ca the region runs from the tile column's west
edge to 0.54 um short of the western SRAM, below tile 0 (123.0 x 42.1 um,
5,181 um\ :sup:`2`). Its group holds every cell that synthesis made for the
section but the response multiplexer and the ties of the tile pins, and the
buffers of the section's inputs on the south edge (19,769 cells). The target
density of global placement is the group's cells with their padding over 90%
of the region (3,630 of 5,181 um\ :sup:`2`, 0.78; it was 0.60). The region is
removed after global placement.

Three variants were tried on the way and dropped:

- With the region kept until the end of placement, every buffer that repair
  put in it or on tile 0's south half had to join the group first. At 0.73
  this held, but the scan return port buffers, in the group as south-edge
  ports, rose to the top of the section, and after global route's incremental
  repair ``scan_out[6]`` missed by 387.8 ps (a fresh global route of the same
  database: +2.7 ps). At 0.78 the legalizer failed in the region
  (``[ERROR DPL-0017] cannot place instance
  u_ctrl.u_estimator.u_divider.low\[7\]_reg``), and the same database
  legalized without it.
- With the region removed before legalization but starting at the core's
  west edge, the legalizer moved ``u_ctrl.in_word[18]_reg`` one row up into
  the west strip beside tile 0. From the tile column's edge a register in the
  region can only leave it into the section.

Results
-------

Setup at SS, hold at FF. The fifth pass placed on the views of the tile
before its timing ECO and ran from the tree onwards on the ECO'd tile's views
(run record "Tile clock tree, hand-built top"). Every other column was synthesized and placed
on the ECO'd tile's views in a build folder of its own, at 4 threads; the
second column is the flow of commit 37f1915, without a region, and the third
a working state that was not committed.

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - Fifth pass
     - No region
     - Region over the section
     - Commit d08a7ca
   * - placement: registers outside the section
     - 774
     - 781
     - 0
     - 0
   * - placement: setup WNS / TNS, ideal clocks (ps)
     - -7.7 / -7.7
     - -12.2 / -40.5
     - -519.4 / -9,305.5
     - -90.0 / -178.0
   * - placement: run time
     -
     - 8 min 27 s
     - 82 min
     - 9 min 3 s
   * - tree: hold buffers
     - 4,979
     - not run
     - not run
     - 5,308
   * - global route: setup WNS before repair (ps)
     - -30.5
     -
     -
     - -94.4
   * - global route: setup WNS / TNS after repair (ps)
     - +0.1 / 0
     -
     -
     - +9.1 / 0
   * - global route: hold WNS after repair (ps)
     - +11.8
     -
     -
     - +14.8
   * - global route: overflow, hold buffers
     - 0, 778
     -
     -
     - 0, 740
   * - global route: top registers' clock arrival, min / mean / max (ps)
     - 569.8 / 611.5 / 631.5
     -
     -
     - 566.9 / 598.8 / 615.9
   * - global route: registers outside the section
     - 773
     -
     -
     - 0

At placement the worst paths of both flows without the old region are the
scan returns from tile 15 to ``scan_out`` (func mode, ideal clocks). The
section's own registers keep +89.1 ps (+86.2 ps without a region) and the
tile pins +58.4 ps (+11.4 ps). With the region the returns' repeaters stand
up to 640 um apart across the column (``place3083`` to ``place3077``, 412 ps),
so ``scan_out[5]`` misses by 90.0 ps, and by 94.4 ps before repair at global
route. Repair there closes it (+17.0 ps). Why the repeaters spread was
found later (run record "Clean make signoff", section on slew): setup repair
at placement removed 57 of them, and the one repeater that placement added
went only into the last wire before each port. Before repair the section's worst paths are the configuration
registers into the table entries' clock gates (-30.7 ps, -30.5 ps on the
fifth pass), and after it they set the worst slack (+9.1 ps at
``g_next_entry[2]``). Placement repeats exactly: two runs of the flow wrote
the same database, byte for byte.

Not run on this placement: detailed route, extraction, the signoff run, the
scan shift simulation and the own timing checks. The floorplan check on the
top's database is not part of CI, which stops the top at synthesis.

The placed control section with tile 0, without a region and from commit
d08a7ca (``flow/lib/picture.py`` on DEF written from each placed database):

.. image:: sinopia_sdm_control_unconstrained.png

.. image:: sinopia_sdm_control_region.png
