Top, second pass
================

The first signoff run of the routed top (run record "Top clock tree, route, extraction and first signoff run") left
misses that the flow could mend without touching the tile. The top was
placed, clocked and routed again on the same tile views with these changes
(commits d1c21b0 and 39ee7bf):

.. list-table::
   :header-rows: 1

   * - Miss in the first pass
     - Cause
     - Change
   * - placement taps, grid, IR drop, LVS wells and opens
     - the trunk's first repeater was placed half a micron above the clock
       port, below the core's first row
     - the tree builder keeps every stage inside the core's rows
   * - setup at SS, -45.3 ps (reset into tiles 8 to 11)
     - broadcast repeaters (LVT, 120 um apart) routed as signal nets stayed
       on M3 and M5 and took 50 to 130 ps a stage
     - broadcast repeaters in SLVT at 170 um as on the trunk; their nets
       routed as clock nets (M4 to M7), so that they climb to M7; the
       reset runs up a spine instead of a balanced tree
   * - slew at three ``scan_out`` port buffers, 0.365 ns against 0.32
     - the last repeater of a scan return stood up to 277 um from the port
       buffer
     - placement puts a repeater in the middle of every scan return whose
       last wire is longer than 150 um (three of eight this time)
   * - hold at FF, -1.9 ps from ``scan_in[7]``
     - the flow's estimate had 10 ps to spare
     - placement puts a buffer after every scan input's port buffer
   * - clock slew at TT, 119 ps against 60
     - two east-strip flops on a leaf net whose buffer stood in the
       control section
     - east-strip sinks of such a leaf get a buffer beside them (none were
       left in this placement)
   * - port skew at SS, 49.9 ps against 47.05
     - a chain's first flop was clocked 50 ps before the mean
     - every port register 40 ps or more ahead of the mean gets a clock
       buffer of its own after the tree (27 of 77)

The equivalence checks' misses at tile 0's ``scan_in`` pins were a
configuration matter: ``[[inserted]]`` holds those pins at 0, which
signoff accepts as INSTANCE/PIN entries. With that, equiv and rtl passed on
the first pass's database (commit cb2bbfd).

The broadcast change was judged at global route before the detailed route
was started. On the clock-tree database of commit d1c21b0, routed as signal
nets the broadcast runs lay on M3 and M5 and ``ctl_class[1]`` missed setup
into tiles 12 to 15 by 44 ps. Routed as clock nets, 19,855 um of their
22,000 um went to M7, and every broadcast path met.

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
   * - global route, before repair
     - -12.5 / -24.3
     - -1.8
     - 0
   * - global route, after repair (538 hold buffers)
     - +3.2 / 0
     - +10.0
     - 0

Detailed route and extraction
-----------------------------

Detailed routing (``make top-route``, 11 threads) took 82 minutes and ended
clean: 8,775 violations after the first pass, then 1,068, 562, 3, 3 and 0,
with no antenna violation. ``make top-final top-gds`` then extracted and
streamed the top. A route of the same placement with the broadcast nets as
signal nets (commit d1c21b0) was stopped in its third pass when the global
route above showed its setup miss.

Global route had promised too much. After extraction the broadcast stages
on M7 take 80 to 100 ps each, about twice the trunk's 46 to 52 ps over the
same 170 um: they load their buffers with 33 to 48 fF against the trunk's
18 to 21 fF, since the seven broadcast runs lie beside one another at
minimum spacing while the trunk has double spacing. Global routing counts no
coupling. The worst setup path runs from ``ctl_valid_reg`` through nine
broadcast stages into tile 0.

.. code-block:: text

   ctl_valid_reg/CLK                                  602.5
   broadcast_ctl_valid_1/Y (BUFx12f_ASAP7_75t_SL)   78.8  777.5
   broadcast_ctl_valid_2/Y (BUFx12f_ASAP7_75t_SL)   92.3  869.8
   broadcast_ctl_valid_3/Y (BUFx12f_ASAP7_75t_SL)   93.0  962.8
   broadcast_ctl_valid_4/Y (BUFx16f_ASAP7_75t_SL)  101.5 1064.4
   ...
   g_tile[0].u_tile/ctl_valid                              1376.0
   data required time                                      1289.1
   slack                                                    -86.9

The next pass should give the broadcast nets the trunk's double-spacing rule
and judge them on extracted parasitics, since global route cannot show the
difference.

Own checks
----------

``make checks`` and ``make scan-check`` on the extracted top:

.. list-table::
   :header-rows: 1

   * - Check
     - First pass (commit 326da66)
     - Second pass
   * - flat timing, setup at SS
     - -72.9 ps (reset broadcast into tile 8)
     - -114.4 ps (``ctl_valid`` broadcast into tile 0)
   * - flat timing, hold at FF
     - -7.0 ps (``sym_data[141]`` into tile 4)
     - -2.2 ps (``ld_addr[0]_reg`` into tile 0)
   * - shift mode, setup and hold
     - pass
     - pass (hold +4.4 ps at FF)
   * - insertion delay at SS (limit 595)
     - 657.4 ps
     - 648.8 ps
   * - skew at SS / FF (limit 100)
     - 97.1 / 74.3 ps
     - 101.2 / 71.8 ps
   * - decision registers at FF (limit 30)
     - +35.8 ps
     - +32.7 ps (tiles 0 to 7)
   * - tile pins at SS
     - 417.5 to 436.6 ps
     - 403.2 to 420.2 ps
   * - model against flat (limit 10 ps)
     - up to 62 ps
     - up to 65.9 ps (``sym_data`` in shift mode)
   * - top's own cells, SLVT share
     - 27,629, 8.7%
     - 28,074, 8.6%
   * - scan shift, 8 chains
     - 9,852 to 9,853 flops, pass
     - 9,852 to 9,853 flops, pass

The tile's tree is unchanged, so insertion delay still misses by the
tile's share, and skew at SS now misses by 1.2 ps. The decision registers
of tiles 0 to 7 sit 30.4 to 32.7 ps after the mean at FF, as the lower half
of the column gets the clock up to 16 ps later than the upper half.

The second pass after detailed route, fill and extraction (``make
top-pictures``): the whole column, then the control section with tile 0.

.. image:: sinopia_sdm_route.png

.. image:: sinopia_sdm_control.png

Signoff run
-----------

One whole run, every check in both modes (``signoff run
signoff/sinopia_sdm.toml -j 11 --record``, 84 minutes, ``build/signoff/
sinopia_sdm``), ended in ``SIGNOFF FAIL`` with 22 checks passed: lock,
size, structure, design, parasitics, equiv, rtl, corners, crossings, bench,
macros, coverage, power (334.9 mW), gatesim, routing, exceptions,
constrained, sdc, mutants, drc, levels and goals. The drc deck ran on 439 of
the die's 2,193 windows, which signoff draws, and 164,342 markers in 17
rules that stock blocks break too were not judged.

The run read the pending list of the first pass, so every row whose cause
had been mended failed as stale: placement (taps), grid (connected),
electrical (slew), slack (hold), clocks (port skew) and lvs (wells, opens)
found nothing failing under those rows. The rows were removed, and a run
of those checks and ir with the new list (``--only
placement,grid,electrical,slack,clocks,ir,lvs``, ``build/signoff/
sinopia_sdm_recheck``) passed placement, grid, electrical and lvs, and left
three misses open on their rows:

.. list-table::
   :header-rows: 1

   * - Check
     - Item and figure
     - Cause
   * - slack
     - setup func SS -86.9 ps, 32 endpoints (TNS -1.27 ns); hold at FF
       +0.47 ps
     - the broadcast runs' coupling, above
   * - ir
     - drop VDD 1.679% (11.8 mV) against 1.5, at the SRAMs' supply pins;
       every other cell within 4.8 mV (0.69%)
     - the first drop computed at the top; the SRAMs' join to the grid is
       the weak point, not yet read further
   * - clocks
     - clock slew at TT 86.4 ps against 60, at five control flops
       (``response_data_line[94]_reg`` the worst)
     - not yet read; the leaf buffer stands about 1 um from the worst flop
