Rebuild from an empty build folder
==================================

After release 1.0, ``make signoff`` was started again on the release design
from a clean checkout (a clone of commit 016d7f9, whose design is that of
commit d8b6b67; later commits change only README, ``doc/`` and ``runs/``)
with ``build/`` linked to a new, empty folder and an empty HOME, to show that
the committed files rebuild the signed-off databases. Every stage that has
run so far produced a database identical byte for byte to the one of the
same name in the clean run that signed the design off (run record "Clean
make signoff"). The rebuild has not finished: it stands after the top's
global route, and the top's detailed route, final stage, signoff run, own
checks and hand-off have not been run from this folder.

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

Not run from this folder: the top's detailed route (2 h 35 min at 11
threads in the clean run), its final stage, its signoff run (1 h 44 min at
12 jobs), the own checks and the hand-off. A ``make signoff`` in a fresh
clone with ``build/`` linked to the same folder goes on from the top's
detailed route.
