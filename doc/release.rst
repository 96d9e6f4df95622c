Release notes
=============

This release of Sinopia-SDM hands the block ``sinopia_sdm`` and its tile
``sdm_tile`` to chip integration. It is made from the top's fifth pass on the
tile after its timing ECO (run records "Top, fifth pass (control section's
clock tree)" and "Tile clock tree, hand-built top"), and it will be made
again from the final ``make signoff`` run. The block is not signed off, since
one of the project's own checks misses (see Open items).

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
commit and the verdict of each level's signoff run. The Integration notes
describe the pins, clocking, port budgets, power, reset and scan.

.. begin generated views

.. end generated views

Figures
-------

.. begin generated targets

.. end generated targets

Open items
----------

- The tile's views against flat timing miss at 30 items, by up to 34.7 ps at
  the partial-sum pins, 47.6 ps at the hold of ``ctl_valid`` and 26.8 ps at
  ``ld_in_valid`` of tile 0; the views are the pessimistic side. This keeps
  the block from sign-off.
- The SRAM has no layout and a typical timing view only, so its cells are
  empty in the GDS and its timing, power and IR drop figures are estimates.
- The block's own views are held to no figure against flat timing; their
  agreement is stated in the Integration notes, section Timing views.
- ``make signoff`` has not yet run end to end from a clean checkout. This
  release will be replaced by the one made from that run.
