Release runs
============

``signoff run --release`` applies the release bars on top of a whole run:
nothing may be open, and the run's main figures must lie within 2% (a
slack: 2% of the period) of the figures that the recorded run wrote to
``runs/signoff.csv``. Each release run below ran on the databases of the
clean ``make signoff`` (run record "Clean make signoff"), in a folder of its
own (``--out build/signoff/NAME_release``), without ``--record``, so that
its record check compares it with the recorded run rather than with
itself.

sdm_tile
--------

Run from a clone of commit 9ec930f with the clean run's build folder, ``-j
4``, beside the top's detailed route; 2,830 s. Its inputs are the tile
databases of that run: ``final.odb`` 59c7820e3b84, ``final.gds``
52aadd4512a6, ``synth.v`` 28bc5f6526cc (sha256, first 12 digits).

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  ...
  PASS  drc          3 of 3 items passed, 2723 s
  PASS  mutants      2 of 2 items passed, 2829 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check compared all 14 figures with the recorded run's and found
them equal (setup 0.49 ps, hold 7.305 ps, power 19.223 mW, die 10,946
um2, 44,928 synthesized cells, 183,430 um of wire, 19,408 timed
endpoints).

Not applicable, with signoff's reasons: ``frozen`` (no frozen placement is
configured), ``rebuilt`` (no committed view is listed for comparison with a
rebuilt one), ``antenna`` (ASAP7 has no antenna rules), ``macros`` and
``levels`` (the tile holds no macro), ``faults`` (no planted fault is
listed).

sinopia_sdm
-----------

Run from a clone of commit 016d7f9 (the design of commit d8b6b67; later
commits change only README, doc/ and runs/) with the clean run's build
folder, ``-j 12``, beside a tile detailed route at 8 threads; 7,098 s (1 h
58 min), drc 7,095 s of it. Its inputs are the top databases of that run:
``final.odb`` 20b8c101a859, ``final.gds`` 89712bc88cd3, ``synth.v``
01cdb19a7719, and the tile views that the tile's release run read
(``sdm_tile.gds`` 52aadd4512a6) (sha256, first 12 digits).

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 58 s
  ...
  PASS  slack        36 of 36 items passed, 143 s
  ...
  PASS  mutants      2 of 2 items passed, 1257 s
  PASS  lvs          7 of 7 items passed, 1595 s
  PASS  drc          3 of 3 items passed, 7095 s
          note: the deck ran on 439 of the die's 2193 windows; --seed draws others
          note: 171031 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS sinopia_sdm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared all 14 figures with the recorded run's and found
them equal (setup 40.679 ps, hold 6.999 ps, power 332.78 mW, die 207,544
um2, 20,177 synthesized cells, 198,803 um of wire, 28,554 timed
endpoints); the report lists nothing as not run. The mutants check names
the same three survivors as the recorded run (16, 92 and 96; run record
"Bench, coverage and mutants").

Not applicable, with signoff's reasons: ``frozen`` (no frozen placement is
configured), ``rebuilt`` (no committed view is listed for comparison with a
rebuilt one), ``antenna`` (ASAP7 has no antenna rules), ``faults`` (no
planted fault is listed). The drc check, as in the recorded run, ran the
deck on a drawn sample of 439 of the die's 2,193 windows with the default
seed; no other seed was run.

Release 1.0.1
-------------

Release 1.0.1 (commit 642031f) has the databases of release 1.0, rebuilt
from an empty build folder (run record "Rebuild from an empty build
folder"), and adds the bench of the tile alone to the tile's signoff
configuration. Its release runs follow that folder's recorded runs.

The tile's release run, from a clone of 642031f with ``-j 4``, 21:12 to
22:02 on 2026-12-27 (50 min, beside the top's signoff run and the own
checks)::

  PASS  coverage     3 of 3 items passed, 1948 s
  PASS  bench        11 of 11 items passed, 2242 s
  PASS  drc          3 of 3 items passed, 2882 s
  PASS  mutants      2 of 2 items passed, 3026 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

All 14 figures equal the recorded run's, and nothing is listed as not run.
At a release signoff counts the block's bench alone, so the mutants check
gives 28 of 30 and 16 of 20 and names the six survivors of that bench, five
of which the tile bench catches in the recorded run (run record "Bench,
coverage and mutants").

The top's release run, from the same clone with ``-j 12``, after the top's
recorded run, 23:01 to 00:22 (1 h 21 min, drc 4,851 s of it; the hand-off
ran beside it for its first 18 minutes and CI for its first 41)::

  PASS  mutants      2 of 2 items passed, 1162 s
  PASS  lvs          7 of 7 items passed, 1397 s
  PASS  drc          3 of 3 items passed, 4851 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS sinopia_sdm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All 14 figures equal the recorded run's, nothing is listed as not run, and
the mutants check names the same three survivors (16, 92 and 96). Its
inputs as signoff lists them, 38 files with their sha256, equal those of
release 1.0's top release run above. The drc check ran the deck on the
default sample of 439 of the die's 2,193 windows; no other seed was run.
