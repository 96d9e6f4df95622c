Own checks
==========

These are the checks that the project runs besides ``signoff``. Each was seen
to fail once on a bad input made in a scratch copy.

Scan shift (``make scan-check``) traces every chain in the netlists written
from the databases, then shifts random bits through both levels in Verilator
at 10 ns with ``scan_en`` high, and compares each chain's length and polarity
at ``scan_out`` with the trace. It ran on the tile's final database of commit
d85387f (after its port buffers) and on the top's placed database, then again
on both final databases of commit 326da66 (the top routed and extracted,
before its ECO stage), with the same result: 10,365 shift cycles, 33 s.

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
tree.

Runs on bad inputs
------------------

Each check was then run once on a bad input, from a checkout of commit
0456e1a with a build folder of its own, and each ended with a FAIL verdict
and a non-zero exit for the reason planted. The good inputs were the tile
after its timing ECO (commit ca56a7f) and the top's fifth pass. Where an
earlier database truly missed, it served as the bad input. The others are
copies made bad on purpose, as described below. None of them is kept in
the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Scripts of commit
     - Bad input
     - Verdict
   * - flat timing (``make flat-timing``)
     - d85387f
     - the top's fourth pass (commit c7adcdd), with the same tile
     - FAIL, hold -12.1 ps at func FF and -9.1 ps at shift FF
   * - clock (``make clock-check``)
     - d85387f
     - the top's fourth pass, as above
     - FAIL, insertion 627.9 ps at SS
   * - model against flat (``make model-timing``)
     - d85387f
     - the fifth pass, with the FF view missing the hold check of
       ``sym_data[0]``
     - FAIL, 32 items (30 on the good views)
   * - cells (``make cell-check``)
     - d85387f
     - the tile with every LVT cell swapped to its SLVT twin
     - FAIL, SLVT 38.3% of the tile's cells
   * - scan shift (``make scan-check``)
     - 751fe86
     - the tile with the scan input of ``dec_data[5]_reg`` left open, then
       with its scan enable left open
     - SCAN FAIL, a chain that stops, then a chain that shifts wrong data
   * - four-state (``make xcheck``)
     - 751fe86
     - the tile's table with its entry gates' enables missing the reset term
     - XCHECK FAIL, 76 cycles with an unknown output
   * - floorplan and scan (``make tile-check``)
     - a3f5611
     - the tile's floorplan database, before placement and scan stitching
     - 2 failed

Flat timing and clock
^^^^^^^^^^^^^^^^^^^^^

The top's fourth pass missed for real: its control section's flops came
after the tiles' and set the insertion delay, and the symbol inputs' hold
was negative in flat timing (record "Top, fourth pass (to global route)",
section Own checks). Its final netlist, SPEF and database were given to the checks with the
signed-off tile's netlist, SPEF and views (``CHECK_TOP_NETLIST``,
``CHECK_TOP_SPEF`` and ``CHECK_TOP_ODB`` on ``make flat-timing clock-check
CHECK_THREADS=3``). The six flat sessions took about 10 minutes each, one at
a time. Flat timing printed

::

  func FF         178.0          0.0      -12.1      -1159.4   0, 0 in part
      hold      -12.1  sym_data[58] -> g_tile[1].u_tile/u_input.edge_data[26]_reg
  shift FF       7480.4          0.0       -9.1       -634.1   0, 0 in part
  FAIL: 2 item(s)
    func FF: hold slack -12.1 ps
    shift FF: hold slack -9.1 ps

and the clock check

::

  insertion 627.9 (limit 595), skew 89.1 (limit 100), the timer's mean with the SRAMs 565.2
  FAIL: 1 item(s)
    SS: insertion 627.9 ps to a flop, limit 595

Both reports equal, line for line, those of the fourth pass's own run
(with the same scripts), so the checks repeat exactly on the same inputs.

Model against flat
^^^^^^^^^^^^^^^^^^

The check already fails on the fifth pass (30 items, record "Top, fifth
pass (control section's clock tree)", section Own checks), so the bad input had to add a failure of its
own. The hold check (``hold_rising``, 14 lines) of ``sym_data[0]`` was taken
out of a copy of the tile's FF view, the SS and TT views were copied
unchanged, and the model sessions ran on the copies (``CHECK_TILE_LIB``, ``CHECK_THREADS=2``, 4 min
22 s). The fifth pass's flat sessions, of the same scripts and inputs, were
reused. The report held the 30 items of the fifth pass, unchanged, and two
more:

::

  FAIL: 32 item(s)
    func FF sym_: 16 time(s) in only one session, the first g_tile[0].u_tile/sym_data[0] hold
    shift FF sym_: 16 time(s) in only one session, the first g_tile[0].u_tile/sym_data[0] hold

Cells
^^^^^

No routed database of either level has come near the SLVT limit, so the
tile's final database was copied and every cell whose master ends in
``_L`` was swapped to the same cell in ``_SL`` (``swapMaster`` in
OpenROAD, 9,977 standard cells besides taps and fill). Note that the cell
check judges only the SLVT share and the starting utilization. The cell
count is judged by signoff's size check, on the synthesized netlist.

::

  tile (build/bad/final_slvt.odb): 53751 cells, 20598 SLVT (38.3%, limit 35%)
  FAIL: 1 item(s)
    tile (build/bad/final_slvt.odb): SLVT 38.3% of cells

Scan shift
^^^^^^^^^^

Two copies of the tile's final database were made in OpenROAD, one with
the ``SI`` pin of ``dec_data[5]_reg`` disconnected and one with its ``SE``
pin disconnected, and each was given to the check with the fifth pass's
top (``TILE_ODB``, ``SCAN_THREADS=2``, 8 min each, most of it Verilator).
The open scan input broke chain 0 of the tile, which the trace found before
any shift:

::

  SCAN FAIL: sdm_tile chain from scan_in[0], after 303 flops: the chain ends without reaching a scan output

The open scan enable leaves the chain's wiring whole, so only the shift
showed it, at both levels:

::

      0       583            583  inverted         none         -  FAIL
        scan_out[0] differs from the expected shift in 4937 of 9782 cycles
  SCAN FAIL sdm_tile
      0       524           9852      true         none         -  FAIL
        scan_out[0] differs from the expected shift in 244 of 513 cycles
  SCAN FAIL sinopia_sdm

Four-state run
^^^^^^^^^^^^^^

The check passed on the committed RTL first (0 cycles with an unknown
output, 16 s of simulation), with the synthesized top of the fourth and
fifth passes (the RTL has not changed since it was synthesized). The bad
input is a copy of ``sdm_tile_table.sv`` whose entry gates are enabled by
a write alone, without ``| reset``, given through ``XCHECK_TILE``.
The entries then hold their unknown start until the first load, and
symbols read them:

::

  XCHECK unknown dec_data in cycle 54
  XCHECK cycles with an unknown output 76
  XCHECK FAIL

Floorplan and scan
^^^^^^^^^^^^^^^^^^

The tile's floorplan database is a real earlier state of the same tile. It
was given to the check with the command of ``make tile-check``
(``CHECK_DB=... openroad -no_init -exit flow/check_floorplan.tcl``), since
the make target first brings the placement up to date. Every other item
passed, as it did on the placed database.

::

  FAIL  placement              44928 instances unplaced
  FAIL  scan chains            lengths , 0 of 4664 scan flops chained; chain 0 stops after 0 flops, chain 1 stops after 0 flops, chain 2 stops after 0 flops, chain 3 stops after 0 flops, chain 4 stops after 0 flops, chain 5 stops after 0 flops, chain 6 stops after 0 flops, chain 7 stops after 0 flops
  floorplan check: 2 failed

Weakness found
^^^^^^^^^^^^^^

The floorplan check counts every ``SE`` pin on ``scan_en`` and asks only for
at least one per scan flop, but the tile's 48 clock gates also have an
``SE`` pin on that net (4,712 pins for 4,664 flops). A copy of the tile's
placed database with the scan enable of ``dec_data[5]_reg`` left open therefore
passed:

::

  ok    scan enable            4711 SE pins on scan_en for 4664 scan flops
  floorplan check: passed

Up to 48 flops could lose their scan enable and still pass this item. The
scan shift check fails on the same fault (above), so it is covered by
``make signoff``, but not in CI. The item now counts the scan flops whose
own ``SE`` pin is on ``scan_en`` and asks for every one. On the same bad
database it fails, and on the signed-off tile's placed database it passes:

::

  FAIL  scan enable            4663 of 4664 scan flops with SE on scan_en
  floorplan check: 1 failed

  ok    scan enable            4664 of 4664 scan flops with SE on scan_en
  floorplan check: passed

The floorplan check (``flow/check_floorplan.tcl``) holds a placed database to
the floorplan and scan targets. On the tile's database it checks the settings,
outline, utilization, supply grid, pins and chains (``make tile-check``, in
CI). On the top's database it checks that the 16 tiles are placed and that
every register lies wholly in the control section, below tile 0. The top's
part (commit dd65eae) runs as ``make top-check``, in CI on the top placed on
the tile's early views, and by hand on any database::

    CHECK_DB=build/sinopia_sdm/place.odb openroad -no_init -exit flow/check_floorplan.tcl

It failed, with exit status 1, on the fifth pass's placed database::

    FAIL  control registers      4195 registers, 774 outside the control section (y below 43.20 um): ctl_acc_reg at (5.0, 43.2), dec_valid_reg at (0.5, 98.5), ...

and on a copy of the placement of commit d08a7ca in which
``u_ctrl.in_word[18]_reg`` was moved to (2.0, 60.0), in the west strip beside
tile 0::

    FAIL  control registers      4195 registers, 1 outside the control section (y below 43.20 um): u_ctrl.in_word\[18\]_reg at (2.0, 60.0)

It passes on that placement and on its global-route database, and the tile's
placed database passes as before.

Routed top
----------

``make -j 2 checks CHECK_THREADS=3`` ran on the top's final database of
commit 326da66 (routed, extracted by OpenROAD's RCX, before the ECO stage)
and the tile's hand-off views. Each flat session links the top's netlist
with 16 copies of the tile's netlist (874,399 leaf cells) and reads the
top's SPEF and the tile's SPEF once for each copy; one took about 10 minutes
and 10 to 13 GB. Three of the four checks fail.

Flat timing across the hierarchy (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Worst path
   * - func SS
     - -72.9 / -1,191.8
     - +9.6
     - setup: ``tile_rst_n_reg`` to ``g_tile[8].u_tile/reset_n_q_reg``
   * - func TT
     - +106.9
     - +5.7
     - 
   * - func FF
     - +183.1
     - -7.0 / -177.5
     - hold: ``sym_data[141]`` to ``g_tile[4].u_tile/u_input.edge_data[13]_reg``
   * - shift SS, TT, FF
     - +7,365.7 or more
     - +27.4, +11.8, +2.7
     - 

Every driver had parasitics in every session.

Model against flat timing fails at nearly every tile pin: the tile's Liberty
views give slack 10 to 62 ps more optimistic than the flat design at inputs
(``sym_``, ``ld_``, ``scan_``, ``rst_n``, ``ctl_`` setup) and for hold at
outputs, and up to 39 ps more pessimistic for setup at outputs. The worst
differences are +54.2 ps (func SS, ``ld_in_data[32]``) and +62.0 ps
(shift SS, ``sym_data[10]``). The cause was found on the tile alone: OpenSTA's
``write_timing_model`` ignores ``set_timing_derate``. Views written in one
session with the SDC's 5% derates and again after ``unset_timing_derate``
were byte for byte the same, while the tile's own slack from
``sym_data[10]`` is 188.9 ps derated and 219.7 ps without, the 31 ps that
the model check showed at that pin with global-route parasitics. The top
then derates the views' clock-to-output arcs as cell delays (outputs come
out pessimistic) but not their setup and hold checks (inputs come out
optimistic). The views, and the signoff run at the top that reads them, are
therefore optimistic inside the tiles by up to about 60 ps.

The clock check (see the top's route record for its table) fails on
insertion delay at SS (657.4 ps to a flop against 595) and on the decision
registers at FF (tiles 4 to 7 up to +35.8 ps from the mean against 30);
skew is 97.1 ps at SS and 74.3 ps at FF against 100.

The cell check passes: the tile has 52,923 cells, 20.0% SLVT and 66.4%
utilization (58.0% at the start); the top has 27,629 cells of its own,
8.7% SLVT, and 87.4% of its core under cells, taps and macros (14.5% of the
area beside the macros).

Views with the derates put back
-------------------------------

``flow/sdm_tile/views.tcl`` now measures, in each corner's session, every
input's setup and hold slack (rise and fall) with the SDC's derates and
again with them set to 1.0, and raises that input's setup and hold checks
in the written view by the difference. At SS, ``sym_data[18]`` gains 30.2
and 31.2 ps of setup and 29.8 and 30.7 ps of hold; 1,148 values of 287
inputs change in each view. Outputs are left as written.

The effect was measured on the second pass's extracted top (the database
of run record "Top, second pass") and on the stock tile, with the model
sessions of ``make checks`` run once with the old views and once with the
new ones, against the same flat sessions. Model minus flat slack at the
tile pins, range over the pins of each group (ps):

.. list-table::
   :header-rows: 1

   * - Group, func SS
     - Setup, old views
     - Setup, new views
     - Hold, old views
     - Hold, new views
   * - ``sym_``
     - 0 to +36.9
     - -0.9 to +6.0
     - 0 to +13.6
     - -24.1 to 0
   * - ``ctl_``
     - 0 to +27.8
     - -8.4 to 0
     - -20.0 to +14.6
     - -38.2 to 0
   * - ``rst_n``
     - 0 to +51.0
     - -2.6 to +20.4
     - -4.2 to +14.7
     - -33.2 to 0
   * - ``ld_``
     - -32.5 to +56.1
     - -65.2 to +31.4
     - -12.6 to +48.8
     - -37.8 to +24.4
   * - ``ps_``
     - -29.0 to +26.8
     - -56.2 to 0
     - 0 to +41.1
     - -14.2 to +18.1
   * - ``scan_``
     - -14.1 to +52.7
     - -15.0 to +27.4
     - -10.0 to +41.3
     - -35.4 to +33.0
   * - ``dec_``, ``llr_`` (outputs, unchanged)
     - -13.3 to 0
     - -13.3 to 0
     - 0 to +30.6
     - 0 to +30.6

The new views are safe-side at most pins, and at FF they show the flat
design's hold miss into tile 0 (``ld_in_addr[0]``: flat -2.2 ps, old views
+8.2, new views -7.5), which the old views hid. They do not reach the
10 ps of the specification. Two causes remain, both seen with every derate
set to 1.0 in both kinds of session: the model sessions count the port
budgets from a mean clock arrival about 10 ps earlier than the flat ones
(only the top's own 4,195 flops, which the tree clocks ahead of the tiles'
74,624), and an output's view has one arc, the late path's, so that its
hold comes out 17 to 21 ps late at ``dec_``, ``llr_`` and ``ps_out``.

Views over slew, with early output arcs
---------------------------------------

Five more causes were found on the third pass's extracted top (the stock
tile's views, the flat sessions of run record "Top, third pass"), and
``flow/sdm_tile/views.tcl`` now handles each:

.. list-table::
   :header-rows: 1

   * - Cause
     - Size at func SS
     - Change in the views
   * - The derate correction also counted the derates on the tile SDC's
       reference register, which the top replaces with its own
     - about 10 ps at every input
     - the shift of the port's own arrival is taken back out
   * - Input checks were taken at a step input, while some top nets reach
       the tile at 200 to 280 ps of slew (``ld_in_data`` of tile 0, driven
       by an INVx1 into 17.6 fF) and slow the tile's hold buffers
     - +69.1 ps at ``ld_in_data[30]`` of tile 0
     - checks are tables over six data slews (5 to 400 ps)
   * - The top's clock reaches each tile pin at about 58 ps of slew, which
       slows the tile's root buffer
     - mean latency 205.0 against 198.8 ps
     - every check and output arc is also a table over five clock slews
       (5 to 100 ps)
   * - An output had one arc, the latest path's, which the top also took
       for hold
     - 17 to 20 ps late for hold
     - a second arc from the earliest path, marked with an ``sdf_cond``
       of its own, since the timer keeps only one of two arcs that
       otherwise match
   * - Output arcs lay above the tile's own arrival at the port
     - about 8.6 ps
     - each arc keeps the slope over load that ``write_timing_model``
       wrote, shifted to the arrival measured at loads of 11.5 fF and up

The model sessions were run again with views of the stock tile written this
way, against the same flat sessions (worst model minus flat slack of each
group, setup / hold, and the number of pins more than 10 ps apart):

.. list-table::
   :header-rows: 1

   * - Group, func SS
     - Views of the third pass
     - Views over slew, with early arcs
   * - ``ld_``
     - +69.1 / +48.7, 1,302
     - -57.3 / +2.7, 3
   * - ``ps_``
     - -29.4 / +41.4, 6,014
     - -42.1 / -22.9, 258
   * - ``scan_``
     - +54.4 / +41.2, 256
     - -11.8 / +12.7, 8
   * - ``rst_n``
     - +44.7 / +16.6, 16
     - +3.7 / -2.0, 0
   * - ``ctl_``
     - +25.3 / -17.9, 80
     - +2.8 / -24.6, 16
   * - ``sym_``
     - +36.8 / +12.8, 512
     - +13.4 / -11.4, 512
   * - ``dec_``, ``llr_``
     - -13.5 / +31.7, 1,344
     - -12.4 / +13.1, 1,344

At func TT and FF the ``sym_``, ``dec_``, ``llr_``, ``rst_n`` and ``scan_``
groups now come within 10 ps; over the six sessions the check's misses fell
from 48 to 34. The check still fails, for these reasons:

- The port budgets of the top's SDC count from the mean clock arrival at
  the registers that the timer sees. With the tiles as macros, signoff's
  mean leaves out the tiles' flops; in the flat design it includes them.
  The two means are 10.5 ps apart at func SS and 39 ps at shift SS, and
  every pin whose worst path starts or ends at a top port moves by that
  much. Taken out by hand, ``sym_``, ``dec_`` and ``llr_`` come within
  about 3 ps. This is a difference between signoff's top run and the flat
  design, not one that the views can carry.
- At some pins the views are more pessimistic than flat timing:
  ``ps_in_sum_d2[0]`` of tiles 7, 9, 11 and 13 (-30 to -42 ps setup),
  ``ld_in_valid`` of tiles 0 and 4 (-57 and -45), hold at ``ps_in`` of
  tile 7 (-17 to -23) and at ``ctl_valid`` of every tile (-20 to -25).
  Only some tiles show the first three, though all share one netlist and
  SPEF, which points at constants from tied or untimed neighbour pins in
  the flat design (194 ``ps_`` pins are untimed there). Not confirmed.
- In shift mode 2,542 ``ld_``, 128 ``ctl_`` and 442 ``scan_`` checks have a
  slack only in the model: flat timing cuts the functional captures with
  ``scan_en`` high, while the views' checks have no condition on it.
- Below about 5.8 fF the tile's arrival at an output hardly changes with
  the load, so the output arcs are matched only from 11.5 fF up.

Each view now takes 2.5 to 3.5 minutes at one thread and is 1.9 MB.
