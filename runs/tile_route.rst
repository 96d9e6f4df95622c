Tile detailed route, views and first signoff run
================================================

The tile was routed in detail from the global route of the clock-tree record
(``make tile-droute``, 8 threads, 68 minutes). The router ended its fourth
pass with no violations, and no net needed antenna repair. Fill and decap
cells went in afterwards in all three threshold flavors, because a row segment
between cells of one flavor takes only that flavor's filler. A first run with
LVT fillers only stopped at DPL-0050 after routing, so the script now saves
``route_unfilled.odb`` before fill. ``make tile-final`` then wrote the database,
netlist, abstract and extracted SPEF, and ``make tile-views`` the Liberty
views at SS, TT and FF, each in a session with one corner loaded and from the
functional SDC without its driving cell.

All figures are from the database of commit 751fe86 (the flow scripts of that
commit; the signoff configuration gained the SRAM's ``[[macro]]`` entry later,
which changes no layout).

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (previous record)
     - Routed and extracted
   * - Setup WNS / TNS at SS
     - -22.6 / -258.5 ps
     - +3.1 ps / 0
   * - Hold WNS at FF
     - +4.6 ps
     - +2.9 ps (signoff), -3.7 ps in the flow's two-corner session
   * - Insertion delay at SS, min / max / mean
     - 259.2 / 290.9 / 273.6 ps
     - 232.3 / 268.8 / 251.0 ps
   * - Skew at SS
     - 31.8 ps
     - 36.4 ps (signoff: 40.8 ps)
   * - Decision registers from the mean, SS
     - +13.1 ps
     - +17.2 ps (signoff's port skew: 24.3 ps)
   * - Cells, cell area, utilization
     - 52,418, 6,878 um^2, 66.0%
     - unchanged
   * - SLVT share
     - 19.5%
     - 19.5%
   * - Wire length, vias
     -
     - 183,378 um, 471,794
   * - Router violations, DRC
     -
     - 0, 0

Setup came out 25.7 ps better than at global route, as the extracted
parasitics of the short tile nets are lighter than the global router's
estimate. The insertion delay is measured from the ``clk`` port driven by
the specification's BUFx2 driver, which costs about 20 ps at the pin.

The signoff run (``signoff run signoff/sdm_tile.toml``) passed 19 checks,
among them slack, clocks, sdc, constrained, exceptions, drc, lvs, routing,
grid, equiv and crossings. Its clock figures are 251 ps of mean insertion at
SS, 40.8 ps of skew and 28.4 ps of clock slew.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - bench, coverage, mutants, gatesim, power, ir
     - error in the first run, then pass
     - the bench runs the whole block, and the tile's configuration had no
       entry for the SRAM model; a second run with ``--only`` passed them
   * - electrical
     - fail
     - 185 ports (``ps_in_*``, ``ld_in_*``, ``ctl_valid`` and others) reach
       logic with no buffer between; the tile's placement script inserts no
       port buffers yet
   * - record
     - fail
     - no recorded figures in ``runs/signoff.csv`` yet

Port buffers were then added by a stage of their own on the routed
database (``flow/sdm_tile/eco.tcl``, ``make tile-eco``): 505 BUFx2, 177 at
inputs and 328 at outputs, legalized with every other cell locked, the port
nets' wires redrawn and the tile routed again (0 violations, 0 antennas, about
50 minutes at 8 threads). The extra stage cost ``ld_out_data[3]`` 6.9 ps of
setup at SS. The output buffers are therefore swapped to SLVT in the final
stage, which needs no new wires, and setup came back to +2.6 ps (hold +0.5 ps
at FF in the flow's two-corner session). The tile now has 52,923 cells, 20.0%
SLVT and 6,915 um^2 of cells, and its insertion delay is unchanged (232 to
269 ps at SS).

A second whole run on the final database with the port buffers (commit
d85387f, ``signoff run signoff/sdm_tile.toml --record``) passed 26 checks,
electrical among them, with setup +2.6 ps at SS, hold +2.8 ps at FF, 19.3 mW
and 0 DRC errors. It failed only ``record``, because the run read a pending
row for ``record`` that had been removed from ``signoff/pending`` while it
ran. Its figures are in ``runs/signoff.csv``, written by that run.

A third whole run on the same database (commit 076173f, whose tile inputs are
those of d85387f; ``signoff run signoff/sdm_tile.toml -j 4 --record``) ended
in ``SIGNOFF PASS sdm_tile: 26 passed``, with frozen, macros, antenna,
rebuilt, levels, goals, faults and record not applicable. Its figures equal
the second run's and are in ``runs/signoff.csv``.

The routed tile before the port buffers, from ``build/sdm_tile/final.def``:

.. image:: sdm_tile_route.png
