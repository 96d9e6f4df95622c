Clean make signoff
==================

The design is signed off by one ``make signoff`` from a clean checkout:
both levels from synthesis to GDS, both ``signoff run``\ s with
``--record``, every own check and the hand-off views. The run takes longer
than a working session here (about ten hours of stages at 8 threads, with
detailed routing at 8 for the tile and 11 for the top), so it is carried
across sessions. Every stage reruns only when the content of its inputs
changes, so a ``make signoff`` in a fresh clone of a later commit, with the
same build folder, goes on from the last finished stage and repeats only
the stages whose inputs that commit changed. The run that counts is the
last one; this record lists each stage, the commit whose clone built it and
the commits that reused it.

The build folder was new and empty when the first clone started.

Where it stands
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Built by
     - Time
     - Result
   * - tile synthesis, link
     - 3ee8e93
     - 5 min
     - 44,928 cells, 17.7% SLVT
   * - tile floorplan, placement
     - 3ee8e93
     - 11 min
     - 
   * - tile clock tree
     - 3ee8e93
     - 9 min
     - hold 3.5 ps at FF before repair
   * - tile global route
     - 3ee8e93
     - 17 min
     - 
   * - tile detailed route
     - 3ee8e93
     - 1 h 09 min
     - 0 violations, 0 antennas
   * - tile port buffers (ECO)
     - 3ee8e93
     - 48 min
     - 518 buffers, 0 violations
   * - tile timing ECO
     - 3ee8e93
     - 55 min
     - extracted -1.3 / -3.7 ps before repair; 1,224 cells added, 1,268
       changed, 4,504 nets routed again, 0 violations
   * - tile extraction, views, GDS
     - 3ee8e93, views and GDS again at a6d3dd4
     - 12 min
     - 
   * - tile signoff run (``-j 8``, ``--record``)
     - a6d3dd4
     - 28 min
     - SIGNOFF PASS, 27 checks passed: setup +0.49 ps at SS, hold +7.3 ps
       at FF, power 19.2 mW, IR drop within limit, die 10,946 um2 against
       the goal of 10,950; recorded figures equal the signed-off tile's
   * - top synthesis
     - a6d3dd4
     - 10 min
     - 
   * - top floorplan, placement
     - a6d3dd4
     - 9 min
     - 21,817 cells, 3,298 um2; setup -12.2 ps (ideal clocks); chain heads
       of 524 and 525 flops
   * - top clock tree
     - a6d3dd4
     - 5 min
     - 5,052 hold buffers; top registers at 571.9 / 613.1 / 636.5 ps (min /
       mean / max, SS, on global-route parasitics), tile pins 454.9 to 460.1
   * - top global route and repair
     - a6d3dd4
     - 11 min
     - overflow 0; setup -11.4 / +18.7 ps, hold +1.1 / +14.7 ps before /
       after repair; 691 hold buffers
   * - top detailed route
     - a6d3dd4
     - started, stopped at the session's end
     - 
   * - top ECO, final, GDS, top signoff run, own checks, hand-off
     - 
     - not run
     - 

Each tile database of the first clone (synthesis, floorplan, placement,
tree, global route, detailed route, port-buffer ECO, timing ECO, final
database and DEF, netlist and LEF views, Liberty at SS, TT and FF) is
identical byte for byte to the signed-off tile's build, which was made
stage by stage in earlier sessions on the flow of commit ca56a7f. The
extracted SPEF and the GDS differed only in their date stamps. Commit
f069c77 folded repeated script lines into procedures in the scan
stitching, the tree and both ECO stages, which are inputs of those stages,
so the identical databases show that the procedures run the same commands
in the same order.

The first clone's make was stopped as the tile's signoff run began, so that
the run would go on from a commit whose signoff runs are kept by content:
the GDS is now written without timestamps (b536671), and a level's signoff
run is repeated only when what it reads changes and counts as done only
after SIGNOFF PASS (d79af49). The second clone (a6d3dd4) reused every tile
stage by its hashes and wrote the views and the GDS again, since their rules
still went by dates then; commit b17e915 keys them on content too.

The tile's signoff run, from the signoff log:

::

  PASS  slack        30 of 30 items passed, 148 s
  PASS  drc          3 of 3 items passed, 1040 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Not yet run
-----------

The top's detailed route (about two hours at 11 threads) and everything
after it: extraction, GDS, the top's signoff run, the own checks (scan
shift, four-state, flat timing in six sessions, model against flat, clock
tree, cells and SLVT) and ``make handoff``. Commit d08a7ca makes the
control section a region for the top's global placement, so the next clone
places the top again (about 25 minutes to global route) and reuses every
tile stage and the tile's signoff run. The top's detailed route was stopped
unfinished at the session's end and left no database.
