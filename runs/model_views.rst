Tile views against flat timing
==============================

The model check (``make model-timing``) compares, at every tile pin, the
slack of the top timed with the tiles as Liberty views against the flat
design timed with both netlists and their SPEF, in both modes at SS, TT and
FF. On the top's fifth pass it failed on 30 items: the views looked
pessimistic by up to 34.7 ps at ``ps_in`` and ``ps_out``, 47.6 ps at
``ctl_valid`` hold and 26.8 ps at ``ld_in_valid`` of tile 0, and in each
shift session 2,542 ``ld_``, 128 ``ctl_`` and 442 ``scan_`` checks had a
slack in the model session only. Both causes lay in the comparison, not in
the views. Everything below was run on copies of the fifth pass's final
databases and the signed-off tile's views, which ``views.tcl`` rewrote byte
for byte, with the check scripts of commit c4e8217.

Clock paths in the two sessions
-------------------------------

With the views, a tile's clock tree, clock-to-output and output path are one
cell arc from its ``clk`` pin, which the top derates as a cell delay, and an
input check is one value that already holds the tile's own derates
(``views.tcl`` raises it by the slack they take). Reconvergence credit can
only come from the top's trunk. From tile 8 into tile 7 at func SS:

::

    427.37 ^ g_tile[8].u_tile/clk (sdm_tile)
    309.88  737.24 v g_tile[8].u_tile/ps_out_sum_y2[17] (sdm_tile)
    ...
    1324.05 ^ g_tile[7].u_tile/clk (sdm_tile)
      28.35 1324.41   clock reconvergence pessimism
     -57.63 1266.78   library setup time
            529.47   slack (MET)

The flat design shows the same path with both trees of the tiles, each
cell and net derated (the launch tree 149.8 ps late, the capture tree 128.0
ps early), and takes the same credit at the same trunk buffer
(``clock_trunk_4``):

::

    427.53 ^ g_tile[8].u_tile/port_root_13615/A (BUFx16f_ASAP7_75t_SL)
    577.36 ^ g_tile[8].u_tile/u_partial_sum/ps_out_sum_y2[17]_reg/CLK
    737.29 v g_tile[7].u_tile/u_partial_sum/hold14938/A (BUFx2_ASAP7_75t_R)
    ...
      28.35 1451.27   clock reconvergence pessimism
     -22.40 1428.87   library setup time
            527.96   slack (MET)

Pin slacks in the flat design
-----------------------------

The flat table took each pin's slack from the timer's slack at the cells it
drives. That is the endpoint's required time less the pin's arrival, and
the required time keeps the reconvergence credit of whichever path set it.
At ``ctl_valid`` of tile 5 the hold endpoint is ``input_valid_reg``, whose
worst path starts at the tile's own reset register on the same tree:

::

    Startpoint: g_tile[5].u_tile/reset_n_q_reg
     -76.50  533.58   clock reconvergence pessimism
    Startpoint: ctl_valid_reg (rising edge-triggered flip-flop clocked by clk)
     -28.35  581.72   clock reconvergence pessimism

so the table gave the path through the pin 76.50 - 28.35 = 48.15 ps of
credit it does not earn. ``report_checks -through`` at each worst pin
(func SS, slack in ps):

.. list-table::
   :header-rows: 1

   * - Pin, check
     - Views
     - Flat, worst path through the pin
     - Flat, old table
   * - ``ps_in_sum_y2[17]`` of tile 7, setup
     - 529.47
     - 527.96
     - 564.19
   * - ``ps_in_sum_y2[17]`` of tile 8, setup
     - 544.63
     - 543.46
     - 555.55
   * - ``ps_in_sum_y2[17]`` of tile 9, setup
     - 539.11
     - 537.49
     - 537.49
   * - ``ctl_valid`` of tile 5, hold
     - 451.22
     - 450.70
     - 498.85
   * - ``ld_in_valid`` of tile 0, setup
     - 573.80
     - 571.86
     - 600.63
   * - ``ps_in_sum_p2[19]`` of tile 7, hold
     - 186.99
     - 184.60
     - 220.82

Path by path the views are within 2.4 ps of flat timing. This also settles
tile 7 against tile 8 at ``ps_in_sum_y2[17]``: both timers give tile 7 15
ps less slack (15.2 with the views, 15.5 flat), since its clock parts from
tile 8's at ``clock_trunk_4`` and earns 28.35 ps of credit, while tiles 8
and 9 share ``clock_trunk_16`` and earn 50.73. The old table's 8.6
ps the other way was credit taken from a path inside tile 7.

A search through each pin would take about a second in the flat design
(ten took 10.6 s), several hours a session for 10,000 pins. Both sessions
therefore write the pin table with reconvergence pessimism removal off: the
timer's slack at a pin is then that of its worst path, and since both
sessions find the same common pins in the top's trunk, the difference
between them does not change. The sessions' worst slacks and path reports
keep the credit.

Checks in one session only
--------------------------

In shift mode ``scan_en`` holds every clock gate's ``SE`` at 1. The kit's
ICG has a conditional fall arc from ``CLK`` to ``GCLK`` whose condition is
then true, and OpenSTA drops the unconditional arc, the only one with a
rise, wherever a conditional arc's condition holds:

::

    timing_type : combinational_fall;
    when : "(ENA) + (!ENA * SE)";

The registers behind the gates lose their clock. On the tile alone in shift
mode at SS, 377 of 4,664 register clock pins were reached and 289 scan
inputs had a setup slack. The views are written with ``scan_en`` free, and
the model sessions timed everything. The one-sided checks were therefore a
gap in the flat sessions, not a difference in what the views constrain. The
own checks' record (views over slew) had put them down to functional
captures, but the scan flops' unconditional D checks stay on with SE at 1 in
both sessions. The flat sessions' shift figures had covered only the ungated
registers.

Both sessions now hold every gate's ``SE`` at 0 in shift mode before the
constraints are read (826 gates flat, 58 with the views). The gate then
keeps its unconditional arc and passes both edges, as the cell does with SE
at 1. On the tile alone all 4,664 scan inputs are then timed, and hold at SS
comes to 20.5 ps (33.8 before).

Results
-------

``make model-timing flat-timing`` on the fifth pass's databases with commit
c4e8217 passes in all six sessions. Worst model minus flat slack of each
group, setup / hold (ps), pins more than 10 ps apart, and checks in one
session only:

.. list-table::
   :header-rows: 1

   * - Group
     - func SS, before
     - func SS, after
     - shift SS, before
     - shift SS, after
     - shift FF, before
     - shift FF, after
   * - ``ps_in``, ``ps_out``
     - -34.7 / -33.8, 1,564
     - +2.2 / +3.0
     - -27.1 / -10.2, 14
     - +2.2 / +3.0
     - -20.3 / -10.4, 8
     - +1.6 / +1.7
   * - ``ld_``
     - -26.8 / +2.8, 1
     - +3.0 / +2.8
     - -26.8 / +2.4, 1; 2,542 one-sided
     - +3.0 / +2.8
     - -20.3 / +1.5, 1; 2,542 one-sided
     - +1.6 / +1.6
   * - ``ctl_``
     - +1.9 / -47.6, 16
     - +1.9 / +0.6
     - +1.9 / -47.6, 16; 128 one-sided
     - +1.9 / +0.6
     - +1.4 / -34.5, 16; 128 one-sided
     - +1.4 / +0.2
   * - ``scan_``
     - -4.3 / +6.1
     - -4.3 / +6.1
     - -4.5 / +10.3, 1; 442 one-sided
     - -5.1 / +6.1
     - -4.8 / +3.9; 442 one-sided
     - +1.8 / +1.6
   * - ``dec_``, ``llr_``
     - -4.4 / +6.4
     - -4.4 / +6.4
     - -4.9 / +10.8, 1,344
     - -4.4 / +6.4
     - -5.1 / +4.4
     - +0.6 / +1.6
   * - ``sym_``
     - +6.6 / -4.0
     - +6.6 / -4.0
     - +7.1 / -8.4
     - +6.7 / -4.0
     - +6.5 / -2.8
     - +1.1 / +0.3
   * - ``rst_n``
     - +3.0 / +2.7
     - +3.0 / +2.7
     - +3.0 / +2.7
     - +3.0 / +2.7
     - +1.7 / +2.0
     - +1.7 / +2.0

The worst difference is now 6.7 ps (``sym_data[20]`` of tile 0, setup, shift
SS); func TT and shift TT come within 3.2 ps. ``sym_``, ``dec_`` and ``llr_``
keep the difference of the port budgets' reference, the mean clock arrival,
which with the views leaves out the tiles' registers (556.02 against 560.58
ps at SS). In shift mode the two sessions' references now stand as far
apart as in func mode; before, they stood 7.2 ps apart at SS, each over the
registers it reached. The chain pins remain 1.5 to 3.0 ps optimistic with
the views. In the view session the input delays' reference register earns
no credit (0.00 on every input path), so reconvergence is not the cause
here, and the views were left as they are.

Flat timing passes in every session. In shift mode it now covers every
register: hold +18.9, +13.8 and +4.0 ps at SS, TT and FF (+33.8, +17.5 and
+9.9 over the ungated registers before), the same paths as in func mode.

The changed check was seen to fail on views whose hold checks lack the
derate correction (the same views with ``raise_check`` taking plain slacks
for hold): 18 items at SS and FF, the worst +20.1 ps at ``ps_in_sum_a[2]``
of tile 4 and +11.0 ps at ``sym_data[22]`` of tile 5.

The early views (``flow/sinopia_sdm/timing_model.tcl``, from the placed
tile, for CI) were not changed. They carry no derate correction at all, and
neither cause found here concerns them.

Hold buffers at the top's tree and global route
-----------------------------------------------

The top's tree and global-route stages (``cts.tcl``, ``groute.tcl`` at 4
threads, 4 min 47 s and 12 min) were run again on the fifth pass's
placement with these views. They inserted 4,979 and 778 hold buffers, as in
the fifth pass, the same cells by name. By what each buffer's chain joins,
through repeaters:

.. list-table::
   :header-rows: 1

   * - Where
     - Tree
     - Global route
   * - inside the control section, register to register
     - 2,534
     - 762
   * - symbol inputs into the tiles (``sym_data``, from the west pins; 158 of them also feed the control section's lane 0 registers)
     - 1,120
     - 0
   * - SRAM inputs (``wdata_in``, ``waddr_in``, ``wen_in``)
     - 644
     - 16
   * - end of the partial-sum chain, tile 0's ``ps_out`` into the control section's registers
     - 583
     - 0
   * - other inputs into the control section (``scan_in``, ``sym_data``, ``rst_n``, ``sym_ovh``, ``sym_valid``, ``sym_sof``)
     - 93
     - 0
   * - ``scan_en`` broadcast
     - 5
     - 0
   * - tile to tile (``ps_``, ``ld_``, ``scan_`` chain boundaries), ``ctl_`` and ``rst_n`` broadcast into the tiles
     - 0
     - 0

The views' raised hold checks reach only the buffers in front of tile
inputs, here the symbol inputs. With the hold checks not raised, the same
tree stage inserted 4,590 buffers, 389 fewer, all on the symbol inputs
(1,149 to 760), and global route 780, all inside the control section and at
the SRAMs. The 389 are not spurious. Flat timing agrees with the raised
views at these pins within 4.0 ps for hold, while the views without the
correction are 9.1 ps optimistic at FF and 11.0 at SS, so without those
buffers the repair's 10 ps margin would mostly be gone in flat timing. The
tile-to-tile chain and the ``ctl_`` broadcast needed no hold buffer.

Not checked
-----------

Paths through single pins were reported with reconvergence credit on nine
pins only (the six above, ``ps_in_sum_y2[0]`` of tile 7, ``ld_in_valid`` of
tile 1 and ``ps_in_sum_a[1]`` of tile 3, all within 2.4 ps); the pin tables
do without it throughout. The tree and global-route runs were not taken on
to detailed route, and the views, being unchanged, called for no new
signoff run.
