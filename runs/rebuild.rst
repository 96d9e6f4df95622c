Rebuild from an empty build folder
==================================

After release 1.0, ``make signoff`` was started on the release design from
a clean checkout (a clone of commit 016d7f9, whose design is that of commit
d8b6b67, with only README, ``doc/`` and ``runs/`` changed since) with
``build/`` linked to a new, empty folder and an empty HOME, to show that the
committed files rebuild the signed-off databases. It ran in two parts on
the same folder: up to the top's global route from that clone, then from
the top's detailed route to the hand-off from clones of release 1.0.1
(commit 642031f), which changes no stage of either level. Every database
equals the one of the same name in the clean run that signed the design
off (run record "Clean make signoff") byte for byte.

First part
----------

It started at 08:50 on 2026-12-27. The first part ran beside the top's
``signoff run --release`` (run record "Release runs") until 10:47, which
slowed the tile's global and detailed
routes (25 and 96 min, against 17 and 69 in the clean run). Once the tile's
signoff run had begun, the loop of ``make signoff`` that starts the levels
in turn was stopped, leaving the tile's part running to its end, and the
top's stages up to global route were run beside it with ``make
top-groute`` (4 threads, as in ``make signoff``), ending at 13:52.

sha256 of each database (first 12 digits), equal in both runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Time here
     - sha256
   * - tile synthesis
     - ``synth.v``
     - 5 min
     - 28bc5f6526cc
   * - tile floorplan
     - ``floorplan.odb``
     - 1 min
     - 3fae9338b7c6
   * - tile placement
     - ``place.odb``
     - 10 min
     - 7d6b5cf287f7
   * - tile clock tree
     - ``cts.odb``
     - 14 min
     - d49e666a22cd
   * - tile global route
     - ``groute.odb``
     - 25 min
     - 4926ed4e1dc6
   * - tile detailed route
     - ``route.odb``
     - 1 h 36 min
     - 479b7718e326
   * - tile port buffers (ECO)
     - ``eco.odb``
     - 52 min
     - 69a4790d91b8
   * - tile timing ECO
     - ``timing_eco.odb``
     - 51 min
     - b517085af359
   * - tile final, GDS
     - ``final.odb``, ``final.gds``
     - 2 min
     - 59c7820e3b84, 52aadd4512a6
   * - tile views
     - ``sdm_tile.lef``, ``sdm_tile.v``, Liberty SS / TT / FF
     - 9 min
     - 2a8257563f6f, 6886323781c4, 8504399d188d / 7ea4ff8aa83f /
       7108458ee7f1
   * - top synthesis
     - ``synth.v``
     - 1 min
     - 01cdb19a7719
   * - top floorplan
     - ``floorplan.odb``
     - 1 min
     - 820c19f20018
   * - top placement
     - ``place.odb``
     - 10 min
     - e26bc9ec024b
   * - top clock tree
     - ``cts.odb``
     - 10 min
     - ec9f5630b85a
   * - top global route
     - ``groute.odb``
     - 11 min
     - e7338f0f7ec4

The tile's SPEF (``views/sdm_tile.spef``) differs from the clean run's only
in its ``*DATE`` line; with that line left out, both files are equal.

The tile's signoff run (``-j 8``, ``--record``, 29 min, from 13:16) read
inputs identical to those of the clean run's passed tile run (the input
lists compared equal) and gave the same verdict and figures::

  SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=19.223 period_ns=0.941 setup_slack_ns=0.00049 hold_slack_ns=0.007305 timed_endpoints=19408 ...

Its ``--record`` wrote the same figures: ``runs/signoff.csv`` in that clone
was unchanged. The top's global route reported setup +14.7 ps at SS and
hold +13.6 ps at FF after repair, as in the clean run.

Second part
-----------

The second part went on in the same folder on 2026-12-27. The top's
detailed route, final stage and GDS ran with ``make top-final top-gds``
from a clone of commit 29685a5 (no stage input differs from 642031f), from
18:55, beside the tile's signoff runs below:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Time here
     - sha256
   * - top detailed route
     - ``route.odb``
     - 2 h 8 min (11 threads)
     - c72d94fabde5
   * - top final (extraction, report)
     - ``final.odb``, ``final.def``, ``final.v``
     - 1 min
     - 20b8c101a859, dfecf998ad0b, d6524e26caa2
   * - top GDS
     - ``final.gds``
     - 1 min
     - 89712bc88cd3

The detailed route went through the same violation counts as in the clean
run (13,612, 1,730, 1,435, 35, 8, 8, 0), and the final report gives the
same figures (setup +34.7 ps at SS, hold +10.1 ps at FF).

Release 1.0.1 adds the bench of the tile alone to the tile's signoff
configuration, so the tile's signoff run repeated (``make signoff-tile
SIGNOFF_THREADS=4`` from a clone of 642031f, ``--record``, 20:20 to 21:03)::

  SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=19.223 period_ns=0.941 setup_slack_ns=0.00049 hold_slack_ns=0.007305 timed_endpoints=19408 ...

Its figures equal the clean run's, and ``runs/signoff.csv`` was unchanged.
Its mutants check caught 29 of 30 and 20 of 20 (run record "Bench,
coverage and mutants"). Two earlier runs of the tile's signoff, at commits
f6037d2 and 19a29ce with first versions of the tile bench, were superseded:
the first was stopped after 10 minutes when the bench gained its bank
checks, and the second passed with the same figures before the bench's
output checks were folded into one function.

The top's signoff run (``make signoff-top SIGNOFF_THREADS=12`` from the same
clone, ``--record``, 21:12 to 22:47, drc 5,678 s of it) read the same 38
inputs as the clean run's, file for file by sha256, and gave the same
verdict and figures::

  SIGNOFF PASS sinopia_sdm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=332.78 period_ns=0.941 setup_slack_ns=0.040679 hold_slack_ns=0.006999 ...

``runs/signoff.csv`` was again unchanged. The own checks ran beside it
(``make -k own-checks``, 21:13 to 22:54). The four-state run, the flat
timing, model timing, clock and cell checks passed, and their reports are
byte-identical to the clean run's. The scan check failed to build:

::

  %Error: make -C build/scan_check/obj -f Vscan_tb_hier.mk  -j 4 ... hier_build exited with 2
  Vsdm_tile___024root.h:5: error: unterminated #ifndef

Verilator's hierarchical build ran the tile's verilation twice at once
(``Vsdm_tile__hierMkArgs.f`` appears twice in its log), and one run cut the
other's header short. The same double run shows in the log of the rebuild
that followed, which passed, so the build is racy rather than broken. The
scan check was rebuilt from nothing (its binary removed, 22:55 to 23:00)
and passed at both levels (``SCAN PASS sdm_tile``, ``SCAN PASS
sinopia_sdm``, 8 chains each), with a report byte-identical to the clean
run's. The race stays listed as a weakness of the scan check's build.

The hand-off (``make -j3 handoff``, 22:56 to 23:19) wrote 31 files. 25 of
them are byte-identical to release 1.0's hand-off, as are its pin, SDC and
model-check reports (every port group of the block's Liberty within 9.5 ps
of flat timing). The other six are the SPEF files, which release 1.0.1
delivers with an empty ``*DATE`` line: the tile's three are one file
(sha256 d165db8af277) and the top's three another (fa031188d2de), and the
clean run's signoff SPEF files, extracted on other days, give the same
bytes through the same copy step. A hand-off rebuilt from these databases
therefore repeats every sha256. ``make handoff-doc`` then rewrote the
generated tables of the Integration document and the release notes, in
which only the commit and the digest of the tile's final-stage SPEF
(``views/sdm_tile.spef``, a source that keeps its date) changed.

The loop of ``make signoff`` itself was not run again over this folder:
its parts were run by their own targets, as above, so that they could run
side by side.
