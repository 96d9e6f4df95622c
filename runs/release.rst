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

Not run yet. The top's release run must follow its recorded run, whose
figures it compares; that run (commit d8b6b67, run record "Clean make
signoff") took 1 h 44 min at 12 jobs, drc 6,226 s of it, and a release
run repeats every check; it is the next run on that build folder.
