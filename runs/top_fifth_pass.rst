Top, fifth pass (control section's clock tree)
==============================================

On the fourth pass (``top_fourth_pass.rst``) the control section's flops
were the latest of the design: extracted and flat at SS they came at 562.2
to 627.9 ps (mean 603.6) against the tiles' 538.9 to 583.0 (mean 563.0), and
set the insertion delay at 627.9 ps against 595. Their branch ran from the
tree's root down the west strip to the section's middle height and then on
to a buffer in mid-section, one stage more than any tile pin, and the tree
builder's tree below it had a root buffer and four levels to the ungated
registers and three levels above each clock gate, two below. Since the top's
port budgets count from the mean arrival at the registers that the timer
sees, which with the tiles as views is the control section's alone, the
budgets also stood 38.5 ps later than in the flat design at func SS, and the
symbol inputs' hold, +3.1 ps in signoff, was -12.1 ps flat.

Changes (commit eb6a647):

- The branch ends at its buffer in the west strip, level with the middle of
  the section; the stage across to mid-section is gone (25 trunk buffers).
- The top of the section's tree is built by the flow, as in the tile: the
  branch buffer drives five trunk buffers at the centres of five groups
  (k-means) of its loads, which are the 58 clock gates and four root buffers
  (BUFx16f), one for each group of the 806 ungated registers. The builder
  makes only the subtrees below the gates and the register roots.
- Below a large gate (ICGx5, 100 flops or more) or a register root, the
  builder's root buffer is taken out where it would drive at most eight
  buffers (10 of 14); an ICGx5 that drove 16 took 60 to 85 ps in the
  estimate.
- The SRAMs' clock buffers are fed beside the nearest leaf of the ungated
  registers; the nearest leaf of any kind had become a gated one, which
  would have gated the SRAMs' clock.
- The top's make stages rerun on the content of their inputs, as the tile's
  do.

The tree was judged on the fourth pass's placement, at the tree stage and at
global route, against the fourth pass's tree on the same placement. The
flow now reports the arrival at the top's registers and at the tile pins
(mean of early and late arrival, the port budgets' measure) after the tree
and at global route. At global route, SS (ps):

.. list-table::
   :header-rows: 1

   * - Tree
     - Top registers, min / mean / max
     - Tile pins
   * - fourth pass (extracted: 562.2 / 603.6 / 627.9)
     - 621.1 / 658.9 / 685.3
     - 456.5 to 461.6
   * - branch buffer a third of the way across the section, on M6
     - 595.0 / 622.8 / 653.0
     - 455.1 to 460.3
   * - branch buffer in the strip (kept)
     - 569.8 / 611.5 / 631.5
     - 456.5 to 461.7

The fourth pass's registers lay 57 ps below their global-route figures once
extracted, and its tile pins 51 ps below; by that offset the kept tree
would put the section's flops at about 513 / 554 / 574 ps. In the placement
estimate, from the branch buffer in the strip, the eastern trunk group came
38 ps after the western; a buffer for that group beside the branch buffer,
fed from the same net, drove its long wire more slowly than the branch
buffer had (latest register 815 against 785 ps in the estimate), and was
dropped. The branch buffer a third of the way across balanced the trunk
groups but added its M6 wire to every register.

The tree stage inserted 4,979 hold buffers (4,342 on the fourth pass), since
the section's flops now launch about 45 ps earlier against the tiles' capture,
and global route another 778 (708). Global route: overflow 0; setup -30.5 ps
before repair (six configuration registers behind the earliest gates) and
+0.1 ps after, hold +11.8 ps at FF.

The pass reuses the fourth pass's synthesis and placement (made on the views
of the tile before its timing ECO); from the tree onward it ran on the
ECO'd tile's views (run record "Tile clock tree, hand-built top"), with the flow of commit
eb6a647, in a build folder of its own. A rebuild from this commit
synthesizes and places on the ECO'd tile's views, so its figures can differ.

Detailed route at 11 threads took 2 h 01 min: 10,731, 1,034, 691, 20 and 0
violations after its five passes, no antenna violation. Extracted, with the
tiles as views (flow's report): setup +37.5 ps at SS (a configuration
register into the enable of a table entry's clock gate), hold +4.7 ps at FF.

Signoff
-------

The tile's whole run after its ECO (run record "Tile clock tree, hand-built top") had passed
beforehand, so levels and power counted the tiles this time. One whole
``signoff run`` of the top (``-j 10``, ``--record``), 1 h 27 min, most of it
drc: SIGNOFF PASS sinopia_sdm, 29 checks passed (frozen, antenna, rebuilt,
faults and record not applicable). A first start of the run failed its bench
checks because the build folder had no stimulus yet (``make cases``), and
was stopped.

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass
     - Fifth pass
   * - setup at SS (tiles by their views)
     - +13.3 ps (``sym_data[16]`` into tile 0)
     - +37.5 ps (``u_ctrl.force_exponent[1]_reg`` into the enable of
       ``g_next_entry[3]``'s clock gate)
   * - hold at FF
     - +3.1 ps
     - +4.0 ps (``u_ctrl.estimate_weight[21]_reg`` into
       ``u_ctrl.force_pattern[26]_reg``)
   * - port skew, clock slew at TT
     - pass, 29.0 ps
     - 20.7 ps of 47.05 (SS), 35.9 ps of 60
   * - power, IR drop
     - 332.7 mW (rerun), 0.83% / 0.74%
     - 332.6 mW, 0.83% (5.8 mV) on VDD / 0.74% on VSS, at the SRAMs
   * - drc, lvs
     - pass
     - pass (439 of 2,193 windows, signoff's draw; 165,576 markers in 17
       rules that stock blocks break too, not judged), pass
   * - levels, equiv, mutants, gatesim, bench, coverage
     - levels failed in the whole run, passed alone; the rest pass
     - pass

Own checks
----------

Clock check (``make clock-check``), flat timing (``make flat-timing``, all
six sessions) and cell check on the extracted top with the tiles by their
netlists and SPEF, against the fourth pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass
     - Fifth pass
   * - tile clock pins at SS
     - 404.2 to 411.7 ps
     - 401.2 to 411.6 ps
   * - tile flops at SS, min / max / mean
     - 538.9 / 583.0 / 563.0 ps
     - 535.6 / 583.2 / 560.8 ps
   * - control and top flops at SS, min / max / mean
     - 562.2 / 627.9 / 603.6 ps
     - 518.2 / 579.0 / 556.0 ps
   * - insertion delay at SS (limit 595)
     - 627.9 ps
     - 583.2 ps (tile flops), pass
   * - skew at SS / FF (limit 100)
     - 89.1 / 76.6 ps
     - 65.0 / 62.2 ps
   * - decision registers from the mean (limit 30)
     - -7.0 to -20.7 ps
     - -7.8 to -19.4 ps at SS, -3.0 to -13.5 ps at FF
   * - flat timing, func SS setup / hold
     - +5.0 / +21.4 ps
     - +4.9 / +18.9 ps (setup inside tile 5, as before)
   * - flat timing, func FF hold
     - -12.1 ps (``sym_data[58]`` into tile 1)
     - +4.0 ps (``u_ctrl.estimate_weight[21]_reg`` into
       ``u_ctrl.force_pattern[26]_reg``), pass
   * - flat timing, shift FF hold
     - -9.1 ps
     - +9.9 ps, pass
   * - cells, SLVT share
     - top 27,629 own cells, 8.5%
     - top 28,336 own cells, 8.4%; tile 53,751, 19.8%

Flat timing passes in every session (func TT: setup +184.8, hold +13.8 ps;
shift SS, TT: hold +33.8, +17.5 ps). The insertion delay is now the tiles'
own (583.2 ps at SS, 11.8 ps under the limit), and the control section's
flops lie 4.8 ps before the tiles' on the mean (their own spread is 60.8
ps, against 65.7). The SRAMs' clock pins come at 576.3 to 576.9 ps, 16 ps
after the flops' mean.

With the section's flops on the tiles' mean, the port budgets' reference is
the same with the tiles as views as in the flat design (556.0 against 560.6
ps at func SS, 419.8 against 419.8 at FF), and the symbol inputs' hold, which
the flow's repair now sees as flat timing does, passes flat.

Model against flat timing (``make model-timing``) fails on 30 items, against
51. The ``sym_``, ``dec_``, ``llr_`` and ``scan_`` pins now agree within 6.6
ps in func mode (they were 20 to 40 ps apart). What is left is in the
views themselves: they are pessimistic by up to 34.7 ps at ``ps_in`` and
``ps_out`` (``ps_in_sum_y2[17]`` of tile 7; 1,564 pins at func SS, 524 at
FF), 47.6 ps at ``ctl_valid`` hold (16 pins) and 26.8 ps at ``ld_in_valid``
of tile 0; in shift mode ``dec_`` and ``llr_`` differ by up to 10.8 ps at SS
(the reference 7.2 ps apart there), and 2,542 ``ld_``, 128 ``ctl_`` and 442
``scan_`` checks have a slack in only one of the sessions, as before
(run record "Own checks").

At ``ps_in_sum_y2[17]`` both timers give the same arrival (737.3 ps, from the
neighbour's ``ps_out``), so the difference is in the check. With the views,
tile 7 has 15.1 ps less setup slack there than tile 8 (529.5 against 544.6
ps): the library setup time is the same (57.6 and 57.8 ps), but the clock
reconvergence credit is 28.4 ps from tile 8 into tile 7, whose clocks part
at the tree's root, against 50.7 ps from tile 9 into tile 8, which share the
upper half of the tree. Flat timing gives tile 7 8.6 ps more than tile 8
instead (564.2 against 555.6 ps). Why the flat design's credit differs was
not found; the views' figure is the pessimistic one.

The shift simulation (``make scan-check``) passes at both levels. The
four-state run (``make xcheck``) reads the synthesis netlist, which this pass
did not change, and was not run again.

The routed column and its control section with tile 0, from
``build/sinopia_sdm/final.def``:

.. image:: sinopia_sdm_pass5_route.png

.. image:: sinopia_sdm_pass5_control.png
