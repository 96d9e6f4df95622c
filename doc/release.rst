Release notes
=============

This is release 1.0.1 of Sinopia-SDM. It hands the block ``sinopia_sdm`` and
its tile ``sdm_tile`` to chip integration. Its design and databases are
those of release 1.0, made by the clean ``make signoff`` run that signed
both levels off (run record "Clean make signoff": the tile's databases and
signoff run at commit 9ec930f, the top's databases, signoff run, own checks
and hand-off at commit d8b6b67). The RTL is the one frozen at commit
96c680f.

Release 1.0.1 is commit 642031f. Against release 1.0 it adds a bench of the
tile alone, which the tile's signoff run and CI run beside the block's bench,
and corrects the hand-off: each SPEF is delivered with an empty ``*DATE``
line, so that a hand-off rebuilt from the same databases repeats every
sha256, and the Integration document states the kit's single RC set and
each level's power breakdown. Its hand-off comes from a rebuild of both
levels from an empty build folder, whose databases equal release 1.0's
byte for byte (run record "Rebuild from an empty build folder").

Contents
--------

``make handoff`` writes the release into ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Files
   * - ``sinopia_sdm``
     - LEF abstract, GDS, netlist, SPEF at SS, TT and FF, Liberty at SS, TT
       and FF, standalone SDC of the functional and the shift mode at each
       corner, and the check of its Liberty against flat timing
   * - ``sdm_tile``
     - LEF abstract, GDS, netlist, SPEF and Liberty at SS, TT and FF, and
       standalone SDC of both modes at each corner

``MANIFEST`` gives each file's sha256, corner and source databases, the
commit and the verdict of each level's signoff run. The Integration document
describes the pins, clocking, port budgets, power, reset and scan.

.. begin generated views

The hand-off was made from these databases (sha256, first 12 digits):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Source
     - sha256 or verdict
   * - ``build/sdm_tile/final.def``
     - 2779d76f8f8a
   * - ``build/sdm_tile/final.odb``
     - 59c7820e3b84
   * - ``build/sdm_tile/views/sdm_tile.gds``
     - 52aadd4512a6
   * - ``build/sdm_tile/views/sdm_tile.spef``
     - 55abfba8013b
   * - ``build/sdm_tile/views/sdm_tile.v``
     - 6886323781c4
   * - ``build/sinopia_sdm/final.def``
     - dfecf998ad0b
   * - ``build/sinopia_sdm/final.odb``
     - 20b8c101a859
   * - ``build/sinopia_sdm/final.v``
     - d6524e26caa2
   * - signoff run of ``sdm_tile``
     - PASS
   * - signoff run of ``sinopia_sdm``
     - PASS
   * - commit of the hand-off
     - 642031fedaa6

.. end generated views

Figures
-------

.. begin generated targets

Targets against the figures of the run (tile ``final.odb`` 59c7820e3b84, top ``final.odb`` 20b8c101a859):

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Target
     - Limit
     - Measured
   * - Clock, SS 0.63 V 100 C
     - 941 ps
     - setup +40.7 ps, hold +7.0 ps at FF (top, tiles as views); tile +0.5 / +7.3 ps
   * - Insertion delay to any flop
     - 595 ps at SS
     - 587.5 ps at SS, 453.4 ps at FF (flat)
   * - Skew overall
     - 100 ps
     - 53.4 ps at SS, 57.7 ps at FF (flat)
   * - Insertion and skew in a tile
     - 350 ps, 80 ps
     - 171.2 ps, 36.1 ps at SS
   * - Decision output
     - 612 ps after the mean
     - setup slack 167.8 ps at SS (flat)
   * - Static IR drop per rail
     - 3%, 1.5% a level
     - tile 0.78%, top 0.88%
   * - Throughput
     - 16 symbols per cycle
     - 16
   * - Tile views against flat timing
     - 10 ps at every tile port
     - passes
   * - Signoff
     - SIGNOFF PASS at every level
     - tile PASS, top PASS

.. end generated targets

Release runs
------------

``signoff run --release`` applies the release bars after the recorded runs,
each in a folder of its own. For release 1.0.1 the recorded runs are those
of the rebuild from an empty build folder (tile SIGNOFF PASS with 27 checks,
top SIGNOFF PASS with 29, every figure equal to release 1.0's), and its
release runs gave ``sdm_tile`` SIGNOFF PASS with 28 checks (50 min at 4
jobs) and ``sinopia_sdm`` SIGNOFF PASS with 30 checks (1 h 21 min at 12
jobs). At each level the record check found all 14 figures equal to the
recorded run's, and nothing was reported as not run (run record "Release
runs"). At a release
signoff counts the block's bench alone, so the tile's mutants check there
gives 28 of 30 and 16 of 20, against 29 of 30 and 20 of 20 with the bench of
the tile alone in the recorded run.

Release 1.0's release runs, on the databases of the clean run, gave
``sdm_tile`` SIGNOFF PASS with 28 checks and ``sinopia_sdm`` SIGNOFF PASS
with 30 checks (1 h 58 min at 12 jobs).

Open items
----------

- The SRAM has no layout and a typical timing view only, so its cells are
  empty in the GDS and its timing, power and IR drop figures are estimates.
  Signoff counts each SRAM at 8.84 mW (its view's 5.84 mW and the 3 mW of
  the limits file).
- The block's own views are held to no figure against flat timing, and their
  agreement is stated in the Integration document, section Timing views.
- Four mutants survive that no port shows, one in the tile and three in the
  top (run record "Bench, coverage and mutants").
- The scan check's Verilator build is racy, and failed once in the rebuild
  before it passed (run record "Rebuild from an empty build folder").
