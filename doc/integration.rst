Integration
===========

Sinopia-SDM is delivered as the hard block ``sinopia_sdm``, one for each
digital subcarrier, placed between carrier recovery and the FEC decoder. It
contains 16 instances of the hard macro ``sdm_tile`` in one column and the
control section with its two SRAMs. It has one clock, one synchronous reset and
no parameters to set. Its port behaviour is specified in the Interface
document and its arithmetic in the Datapath document.

The figures in these notes come from the top's fifth pass on the tile after
its timing ECO (run records "Top, fifth pass (control section's clock tree)"
and "Tile clock tree, hand-built top", section Timing ECO), from both signoff
runs on those databases, and from ``make handoff`` run once on them. Tables
marked as generated are written by ``make handoff-doc`` from those reports,
and each names the database that it was measured on. The block is not signed
off (see Known limits).

Instantiation
-------------

The block is instantiated by its module name with every port connected:

.. code-block:: systemverilog

   sinopia_sdm u_sdm (
     .clk       (clk),
     .rst_n     (sdm_rst_n),
     .scan_en   (scan_en),
     .scan_in   (sdm_scan_in),
     .scan_out  (sdm_scan_out),
     .sym_valid (cr_sym_valid),
     .sym_ovh   (cr_sym_ovh),
     .sym_sof   (cr_sym_sof),
     .sym_data  (cr_sym_data),
     .dec_valid (sdm_dec_valid),
     .dec_data  (sdm_dec_data),
     .llr_valid (sdm_llr_valid),
     .llr_resp  (sdm_llr_resp),
     .llr_data  (sdm_llr_data)
   );

The number of candidate levels is fixed inside the tile and can be read from
the ``PARAM`` register. Configuration is in band, through overhead cycles on
the symbol input, so there is no separate register bus.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff`` from
the signed-off databases and never rebuilds those. ``build/handoff/MANIFEST``
lists every file with its sha256, its corner, the databases that it was made
from with theirs, the commit, and the verdict of each level's signoff run.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Level
     - Files
     - Made from
   * - ``sdm_tile``
     - ``sdm_tile.lef``, ``.gds``, ``.v``
     - The routed tile after its timing ECO: abstract, layout with the kit's
       cells, netlist without taps, fill and decaps
   * -
     - ``sdm_tile_{ss,tt,ff}.lib``
     - ``write_timing_model`` on the routed, extracted tile, one session a
       corner, with input checks and output arcs over data and clock slew
       and the derates of the tile's constraints put back
   * -
     - ``sdm_tile_{ss,tt,ff}.spef``
     - The tile's signoff run, which extracts each corner
   * -
     - ``sdm_tile.{func,shift}.{ss,tt,ff}.sdc``
     - The tile's constraints of each mode, standalone (see Constraints)
   * - ``sinopia_sdm``
     - ``sinopia_sdm.lef``
     - ``write_abstract_lef`` on the routed top: signal pins, the M7 supply
       straps, obstructions over M1 to M7
   * -
     - ``sinopia_sdm.gds``, ``.v``
     - The routed top with the tile's GDS, and its netlist, in which the
       tiles are instances of ``sdm_tile``
   * -
     - ``sinopia_sdm_{ss,tt,ff}.spef``
     - The top's signoff run, with the tiles as macros
   * -
     - ``sinopia_sdm_{ss,tt,ff}.lib``
     - The tile's own view script run on the routed, extracted top with the
       tile's views of the same corner, one session a corner, with each output
       arc set to the top's own arrival at the port over clock slew and load
   * -
     - ``sinopia_sdm.{func,shift}.{ss,tt,ff}.sdc``
     - The top's constraints of each mode, standalone
   * -
     - ``sinopia_sdm.model-check.rpt``
     - The block's views against its flat timing (see Timing views)

The chip instantiates only ``sinopia_sdm``, and its views contain the tiles.
The tile's views are delivered for flat analysis of the block, with the
block's netlist and SPEF and the tile's netlist and SPEF under each
``g_tile[k].u_tile``. The kit gives the SRAM ``fakeregfile_64x64`` no layout
and only a typical timing view, so its cells are empty in the GDS, and every
figure on a path through its pins is an estimate. Both Liberty views of a
level cover the functional and the shift mode, since their scan arcs are
kept. The constraints select the mode by case analysis on ``scan_en``.

.. begin generated views

.. end generated views

Floorplan and pins
------------------

The block is 161.082 x 1288.44 um. Lane 0 sits at the south end of the column
and lane 15 at the north end. Every data port is placed beside the tile of
its lane, at the same offset from that tile's south edge in every lane, so
that the port buffer and its wire run straight across the west or east strip.
The clock, reset and scan ports are on the south edge, under the west strip
and the control section. Offsets below are pin centres.

.. begin generated block-pins

.. end generated block-pins

.. begin generated stacking

.. end generated stacking

Each chain pin of the tile on its north edge has its partner on the south
edge at the same x offset and on the same layer, so the nets between stacked
tiles cross the channel straight on M5. A tile must therefore be placed
unflipped, directly above the one below it. The partial sums run from tile
15 south to tile 0 and into the control section, the table load from the
control section north to tile 15, and each scan chain north through the
tiles. ``clk``, ``rst_n``, ``scan_en``, ``tile_id`` and ``ctl_*`` enter on
the west edge at the same offsets in every tile.

.. begin generated tile-chain-pins

.. end generated tile-chain-pins

Clocking
--------

The clock enters at ``clk`` on the south edge. A trunk rises in the west strip
to the middle of the column and a balanced tree drives the 16 tile clock
pins, so every tile pin is the same length of wire from the port. The control
section's clock is a further branch from the same root, run back down with
the same wire and repeaters, so that its flops track the tiles from SS to FF.
Each tile has its own tree from its ``clk`` pin. The block's targets are at
most 595 ps of insertion delay to any flop at SS and 100 ps of skew, and
inside a tile 350 ps and 80 ps.

Every port budget counts from the mean clock arrival at the block's flops,
the mean of early and late arrival, so the neighbouring blocks must balance
their trees to that arrival. The standalone constraints give the figure at
each corner. Signoff, which times the block with the tiles as views, takes
the mean over the top's own registers alone.

.. begin generated clock

.. end generated clock

Port timing
-----------

Every data port is registered inside the block, in a tile or in the control
section. Between the register and the port there are only buffers, and on
bits 31 to 0 of ``llr_data`` the response multiplexer. The decision register
drives the tile pin with no logic after it, and the top adds one buffer,
because the decision budget leaves carrier recovery the rest of the cycle
for its loop.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Ports
     - Functional (941 ps)
     - Scan shift (10 ns)
     - Left inside the block, functional
   * - ``sym_*``
     - input 425 ps, minimum 0
     - input 425 ps, minimum 0
     - 941 - 425 - 28 = 488 ps
   * - ``dec_*``
     - output 612 ps, minimum 0
     - output 612 ps, minimum 0
     - 941 - 612 - 28 = 301 ps after the register's clock
   * - ``llr_*``
     - output 375 ps, minimum 0
     - output 375 ps, minimum 0
     - 941 - 375 - 28 = 538 ps after the register's clock
   * - ``rst_n``
     - input 470 ps, minimum 0
     - input 425 ps, minimum 0
     -
   * - ``scan_in``
     - input 470 ps, minimum 0
     - input 2,000 ps, minimum 0
     -
   * - ``scan_out``
     - output 50 ps, minimum 0
     - output 2,000 ps, minimum 0
     -
   * - ``scan_en``
     - held at 0
     - held at 1
     -

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. Derates
are 5% early and late on cells and nets, and 10% on the SRAM, whose view is
typical only. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output loaded with 4 fF. The clock has a transition of 20 ps at the port.

The slack at the ports below is flat, with the tiles by their netlists and
SPEF, in the working constraints of each mode. The decision port's margin is
its setup slack at SS.

.. begin generated port-slack

.. end generated port-slack

Constraints
^^^^^^^^^^^

The standalone SDC files need nothing of the project. Each is the block's or
the tile's constraints of one mode with every value resolved, for one
corner. Port delays count from the clock port: an input delay is its budget
plus the clock's arrival at the register nearest the mean, late for the
maximum and early for the minimum, and an output delay its budget less that
arrival. Timing the tile with its standalone files gives the same port
slacks as its working constraints, and so does the flat block.

Timing views
^^^^^^^^^^^^

The specification holds the tile's views to flat timing within 10 ps at every
tile port. For the block's own views, no figure is set; their agreement with
flat timing at the block's ports is measured by ``make handoff`` and stated
here. Flat timing of the ports takes each tile by its interface netlist, its
clock network to every flop, the nets of its scan enable and the paths
between its registers and the pins that the block's ports reach, with that
part of its SPEF. It agrees with the
whole flat design of the own checks within the figure given, at those tile
pins and at the mean clock arrival.

.. begin generated model-agreement

.. end generated model-agreement

A difference is the view's slack less the flat slack. The block's views take
the tile's views inside, so they carry the tile views' own differences at the
chain and control pins (see Known limits). The "alone" column counts the
scan arcs that the views keep in the functional mode, where ``scan_en`` holds
the chains off in the flat design.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical M7 straps across the whole
block, listed with the pins. The chip's grid joins them from above. Inside,
horizontal M6 straps over the tiles land on the tiles' M5 supply pins, the
tiles have M1 and M2 rails with M5 straps, and each SRAM has M5 straps at
1.08 um and a pair of M7 straps over its middle. The static IR drop limit of
3% per rail is shared between the levels: 1.5% in the tile from its M5 pins,
and 1.5% in the top from its M7 pins to the tile pins and its own cells. The
drop in the chip's grid down to the M7 pins is outside both.

Power is taken at TT on the bench's sustained workload, with activity from a
run without cell delays. Each tile counts with the power of its own run, and
each SRAM with its Liberty view's power plus the 3 mW that the specification
counts for it, so SRAM power and the top's IR drop are estimates.

.. begin generated power

.. end generated power

Reset and scan
--------------

``rst_n`` is active low and synchronous to ``clk``. It must be low for at least
2 cycles. With ``rst_n`` low from cycle R to E - 1, outputs are unchanged up
to cycle R + 3 and zero from R + 4, and the first input cycle accepted is
E + 1 (Interface document, section Resets). No input is accepted while the
logic behind it is in reset, and every output is defined in every cycle, so
the outputs need no gating around a reset.

The block has 8 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, shifted at
100 MHz with ``scan_en`` high. Chain k passes the control section's flops,
then tiles 0 to 15 (each tile's chain k from its south to its north edge),
and returns from tile 15 down the west strip. The scan flops have only an
inverted output, so a chain with an odd number of inversions gives its data
back inverted. ``scan_en`` must be held at 0 in functional mode.

.. begin generated scan

.. end generated scan

Known limits
------------

- The block is not signed off. Both signoff runs pass, but the project's own
  check of the tile's views against flat timing misses at 30 items on the
  fifth pass. The views are pessimistic by up to 34.7 ps at ``ps_in`` and
  ``ps_out`` (1,564 pins at functional SS), 47.6 ps at the hold of
  ``ctl_valid`` and 26.8 ps at ``ld_in_valid`` of tile 0. In shift mode the
  ``dec_`` and ``llr_`` pins differ by up to 10.8 ps at SS, and some load,
  control and scan checks exist in only one of the two sessions (run record
  "Own checks").
- The SRAM has no layout and a typical view only: its cells are empty in the
  GDS, and its timing, power and IR drop figures are estimates.
- The block's views are measured against flat timing but held to no figure
  (Timing views).
- 735 of the control section's 4,115 registers are placed outside it, in the
  strips and the channel over tile 0 (run record "Top, fourth pass").
- ``make signoff`` has not run end to end from a clean checkout. The
  figures here will be replaced by those of that run.
