Runs
====

Each row is a run that decided something. Slack figures are at SS with 5%
derates and 28 ps of setup uncertainty, hold at FF, before any clock tree
(ideal clocks) unless stated. Figures through the SRAM pins rest on its
typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um^2)
   * - tile, 6 candidates, first placement
     - tile_place
     - detailed placement
     - -1,008
     - -1,950,878
     - -9.5
     - not run
     - not run
     - 8,695
   * - tile, 4 candidates, synthesis
     - tile_candidates
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,731
   * - tile, 4 candidates, placement
     - tile_place
     - detailed placement
     - -7.9
     - -225
     - -10.0
     - not run
     - not run
     - 6,572
   * - tile, clock tree and global route
     - tile_cts
     - global route, incremental repair
     - -22.6
     - -258.5
     - +4.6
     - 0
     - not run
     - 6,878
   * - tile, detailed route and extraction
     - tile_route
     - GDS and views, whole signoff run
     - +3.1
     - 0
     - +2.9
     - 0
     - 0
     - 6,878
   * - tile, port buffers on the routed database
     - tile_route
     - GDS and views, whole signoff run
     - +2.6
     - 0
     - +2.8
     - 0
     - 0
     - 6,915
   * - tile, timing ECO on the routed database (commit ca56a7f)
     - tile_clock_tree
     - GDS and views, whole signoff run
     - +0.5
     - 0
     - +8.4
     - 0
     - 0
     - 6,973
   * - top, fifth pass: control section's tree built by hand (flow of commit eb6a647 from the tree onward, on the fourth pass's placement and the ECO'd tile's views), routed and extracted
     - top_fifth_pass
     - GDS, whole signoff run, own checks
     - +37.5 (flat +4.9)
     - 0
     - +4.0 (flat +4.0)
     - 0
     - 0 (router)
     - 3,881 (top's own cells)
   * - top, fourth pass on the hand-built tile's views (flow of commit 88ae6d4, final stage of ca56a7f), routed and extracted
     - top_fourth_pass
     - GDS, whole signoff run, own checks
     - +13.3 (flat +5.0)
     - 0
     - +3.1 (flat -12.1)
     - 0
     - 0 (router)
     - 3,831 (top's own cells)
   * - top, third pass (flow of commit 643a3ea), routed and extracted
     - top_third_pass
     - GDS, whole signoff run, own checks
     - +32.2 (flat -0.4)
     - 0
     - +2.9 (flat +1.8)
     - 0
     - 0 (router)
     - 3,876 (top's own cells)
   * - tile, hand-built clock tree (commit 68dce7b), routed and extracted
     - tile_clock_tree
     - GDS and views, whole signoff run
     - -1.3
     - -1.5
     - -3.9
     - 0
     - 0
     - 6,883
   * - top, second pass (flow of commit 39ee7bf), routed and extracted
     - top_second_pass
     - GDS, whole signoff run, own checks
     - -86.9 (flat -114.4)
     - -1,269.5
     - met (flat -2.2)
     - 0
     - 0 (router)
     - 3,871 (top's own cells)
   * - top on the tile's final views, routed and extracted
     - top_route, checks
     - GDS, signoff run (drc on its own), own checks
     - -45.3 (flat -72.9)
     - -330.9
     - -1.9 (flat -7.0)
     - 0
     - 0 (router)
     - 3,846 (top's own cells)
   * - top on the routed tile's views (commit 751fe86)
     - 
     - global route with repair; detailed route stopped
     - -30.8
     - -293.4
     - +10.0
     - 0
     - not run
     - 
   * - top on the placed tile's abstract
     - top_place
     - detailed placement, global route for parasitics
     - +6.3
     - 0
     - not run
     - 0
     - not run
     - 3,315 (top's own cells, placed)
   * - control section alone, after the timing changes
     - 
     - global placement
     - +168
     - 0
     - not run
     - not run
     - not run
     - 2,746
   * - bench, coverage, mutants
     - verification
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile, clean make signoff (commit 3ee8e93, signoff at a6d3dd4)
     - clean_signoff
     - signoff, SIGNOFF PASS
     - +0.49
     - 0
     - +7.3
     - 0
     - 0
     - 6,972.5
   * - top, clean make signoff, placement without region (a6d3dd4)
     - clean_signoff
     - global route
     - +18.7
     - 0
     - +14.7
     - 0
     - not run
     - 3,298 (placed)
   * - top, control section as a region (d08a7ca)
     - top_control_placement
     - global route
     - +9.1
     - 
     - +14.8
     - 0
     - not run
     - 
   * - tile, clean make signoff, signoff run again and ``--release`` (9ec930f)
     - clean_signoff, release
     - signoff, SIGNOFF PASS (27; release 28)
     - +0.49
     - 0
     - +7.3
     - 0
     - 0
     - 6,972.5
   * - top, clean make signoff with the region (f31b53c, signoff at 9ec930f)
     - clean_signoff
     - signoff, FAIL (slew, 3 pins)
     - +23.5
     - 0
     - +9.9
     - 0
     - 0
     - 3,903.2
   * - top, scan returns split to 150 um (11a29e8)
     - clean_signoff
     - global route
     - +10.2
     - 0
     - +14.9
     - 0
     - not run
     - 
   * - top, and the control branch's extra stage (31c6399)
     - clean_signoff
     - global route
     - +14.7
     - 0
     - +13.6
     - 0
     - not run
     - 
   * - top, clean make signoff with both fixes (d8b6b67)
     - clean_signoff
     - signoff, PASS (29 checks)
     - +40.7
     - 0
     - +7.0
     - 0
     - 0
     - 3,898.6
   * - top, signoff run ``--release`` on the same databases (016d7f9)
     - release
     - signoff, PASS (30 checks)
     - +40.7
     - 0
     - +7.0
     - 0
     - 0
     - 3,898.6
   * - tile, rebuild from an empty build folder (016d7f9)
     - rebuild
     - signoff, PASS (27 checks)
     - +0.49
     - 0
     - +7.3
     - 0
     - 0
     - 6,972.5
   * - top, same rebuild, stopped after global route (016d7f9)
     - rebuild
     - global route
     - +14.7
     - 0
     - +13.6
     - 0
     - not run
     - 
   * - top, same rebuild, detailed route to GDS (29685a5)
     - rebuild
     - final
     - +34.7
     - 0
     - +10.1
     - 
     - 0
     - 
   * - tile, same folder, signoff run with the bench of the tile alone (642031f)
     - rebuild, verification
     - signoff, PASS (27 checks)
     - +0.49
     - 0
     - +7.3
     - 0
     - 0
     - 6,972.5
   * - tile, signoff run ``--release`` of release 1.0.1 (642031f)
     - release
     - signoff, PASS (28 checks)
     - +0.49
     - 0
     - +7.3
     - 0
     - 0
     - 6,972.5
   * - top, same rebuild, signoff run and own checks (642031f)
     - rebuild
     - signoff, PASS (29 checks)
     - +40.7
     - 0
     - +7.0
     - 0
     - 0
     - 3,898.6
   * - top, signoff run ``--release`` of release 1.0.1 (642031f)
     - release
     - signoff, PASS (30 checks)
     - +40.7
     - 0
     - +7.0
     - 0
     - 0
     - 3,898.6

The tile has been routed to GDS and through whole ``signoff run``\ s; the
top has been routed to GDS eight times, the first time through signoff's
checks with drc in a run of its own, the others through one whole run
each; the sixth, in the clean make signoff, failed its run on slew, the
seventh, in the same make signoff with both fixes, passed, and the eighth,
the rebuild from an empty build folder, repeated the seventh byte for byte.
Slack figures of the routed rows are on extracted parasitics with
propagated clocks. ``signoff.csv`` holds the figures of the last recorded
signoff run of each level (both from the rebuild at 642031f, equal to those
of the clean make signoff: the tile at 9ec930f and the top at d8b6b67)
and is written by ``signoff run --record``.

The placed tile, from ``build/sdm_tile/place.odb`` (cells, taps and the M5
supply straps; the west edge carries the symbol and decision pins):

.. image:: sdm_tile_place.png

The top of the clean make signoff (commit d8b6b67), from
``build/sinopia_sdm/final.def``: the whole column, and the control section
with tile 0 above it.

.. image:: sinopia_sdm_clean_route.png

.. image:: sinopia_sdm_clean_control.png
