Integration
===========

Sinopia-SDM is delivered as the hard block ``sinopia_sdm``, one for each
digital subcarrier, placed between carrier recovery and the FEC decoder. It
contains 16 instances of the hard macro ``sdm_tile`` in one column and the
control section with its two SRAMs. It has one clock, one synchronous reset and
no parameters to set. Its port behaviour is specified in the Interface
document and its arithmetic in the Datapath document.

The figures in these notes come from the clean ``make signoff`` run that
signed the block off (run record "Clean make signoff": the tile's databases
and signoff run at commit 9ec930f, the top's databases, signoff run and own
checks at commit d8b6b67), and from ``make handoff`` run on its databases.
The tables that name a database are written by ``make handoff-doc`` from
those reports.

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
     - The tile's signoff run, one extraction in all three files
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
     - The top's signoff run, with the tiles as macros, one extraction in all
       three files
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

The installed ASAP7 kit has a single RC set, so each level's signoff run
extracts its database once, and the three SPEF files of a level are
identical. They are named by corner to pair them with the Liberty views and
constraints, and only the cell libraries differ between the corners. Each
SPEF is delivered as its signoff run wrote it, except for the ``*DATE``
header line, which is left empty (``*DATE ""``) so that a hand-off rebuilt
from the same databases gives the same sha256 for every file. The MANIFEST
gives the sha256 of the extraction that each SPEF was copied from.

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

Floorplan and pins
------------------

The block is 161.082 x 1288.44 um. Lane 0 sits at the south end of the column
and lane 15 at the north end. Every data port is placed beside the tile of
its lane, at the same offset from that tile's south edge in every lane, so
that the port buffer and its wire run straight across the west or east strip.
The clock, reset and scan ports are on the south edge, under the west strip
and the control section. Offsets below are pin centres.

.. begin generated block-pins

From the abstracts in the hand-off (tile ``final.odb`` 59c7820e3b84, top ``final.odb`` 20b8c101a859).

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 52

   * - Pins
     - Edge
     - Layer
     - Centre (um from the south-west corner)
   * - ``clk``, ``rst_n``, ``scan_en``
     - south
     - M5
     - x 4.140, 7.500, 8.172
   * - ``scan_out[7:0]``
     - south
     - M5
     - x 1.452 to 6.828, in order
   * - ``scan_in[7:0]``
     - south
     - M5
     - x 28.620 to 33.324, in order
   * - ``sym_valid``, ``sym_ovh``, ``sym_sof``, ``dec_valid``
     - west
     - M4
     - y 43.692, 44.076, 44.460, 44.844
   * - ``llr_valid``, ``llr_resp``
     - east
     - M4
     - y 43.692, 44.076
   * - ``sym_data[32k+31:32k]``
     - west
     - M4
     - y 46.188 to 58.092 in lane 0, plus k x 77.76
   * - ``dec_data[12k+11:12k]``
     - west
     - M4
     - y 64.620 to 68.844 in lane 0, plus k x 77.76
   * - ``llr_data[72k+71:72k]``
     - east
     - M4
     - y 45.276 to 115.116 in lane 0, plus k x 77.76
   * - ``VDD``
     - top face
     - M7
     - 17 straps 0.544 um wide, x from 3.200, y 1.071 to 1287.369
   * - ``VSS``
     - top face
     - M7
     - 17 straps 0.544 um wide, x from 2.432, y 1.071 to 1287.369

.. end generated block-pins

.. begin generated stacking

The tiles stand unflipped in one column, tile k at (8.640, 43.200 + k x 77.76) um from the block's south-west corner. Each tile is 147.96 x 73.98 um, so the channels between them are 3.78 um high.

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

From the abstracts in the hand-off (tile ``final.odb`` 59c7820e3b84, top ``final.odb`` 20b8c101a859).

.. list-table::
   :header-rows: 1
   :widths: 32 32 8 28

   * - North edge
     - South edge
     - Layer
     - Centre x (um from the west edge)
   * - ``ps_in_sum_a[31:0]``
     - ``ps_out_sum_a[31:0]``
     - M5
     - 36.588 to 50.412
   * - ``ps_in_sum_a2[51:0]``
     - ``ps_out_sum_a2[51:0]``
     - M5
     - 50.796 to 73.452
   * - ``ps_in_sum_d2[21:0]``
     - ``ps_out_sum_d2[21:0]``
     - M5
     - 97.644 to 107.244
   * - ``ps_in_sum_p2[51:0]``
     - ``ps_out_sum_p2[51:0]``
     - M5
     - 74.412 to 97.260
   * - ``ps_in_sum_y2[35:0]``
     - ``ps_out_sum_y2[35:0]``
     - M5
     - 107.628 to 123.372
   * - ``ld_out_addr[4:0]``
     - ``ld_in_addr[4:0]``
     - M5
     - 8.940 to 11.628
   * - ``ld_out_data[35:0]``
     - ``ld_in_data[35:0]``
     - M5
     - 12.012 to 30.060
   * - ``ld_out_valid``
     - ``ld_in_valid``
     - M5
     - 8.556
   * - ``scan_out[7:0]``
     - ``scan_in[7:0]``
     - M5
     - 10.284 to 137.772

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

Clock arrival at the flops in ps, the mean of early and late arrival, flat with the tiles by their netlists and SPEF, functional mode (tile ``final.odb`` 59c7820e3b84, top ``final.odb`` 20b8c101a859; own clock check):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - Tile clock pins
     - 400.4 to 416.3
     - 307.0 to 322.1
   * - Tile flops, earliest / latest / mean
     - 534.8 / 587.5 / 562.9
     - 395.7 / 453.4 / 422.0
   * - Control and top flops, earliest / latest / mean
     - 534.2 / 577.6 / 562.0
     - 398.4 / 436.0 / 423.8
   * - All flops, earliest / latest / mean
     - 534.2 / 587.5 / 562.8
     - 395.7 / 453.4 / 422.1
   * - Insertion delay to any flop (limit 595 at SS)
     - 587.5
     - 453.4
   * - Skew over all flops (limit 100)
     - 53.4
     - 57.7
   * - Inside a tile, insertion / skew (limits 350 / 80)
     - 171.2 / 36.1
     - 131.3 / 42.3
   * - Decision registers from the mean (within 30)
     - -22.4 to -5.8
     - -16.7 to +2.7
   * - SRAM clock pins
     - 585.4 to 586.4
     - 447.6 to 448.5
   * - Mean with the tiles as views (signoff)
     - 562.0
     - 423.8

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

The slack at the ports below is flat, with the tiles by their interface
netlists and SPEF (see Timing views), in the working constraints of each
mode. The decision port's margin is
its setup slack at SS.

.. begin generated port-slack

Worst setup / hold slack in ps over each group of ports (tile ``final.odb`` 59c7820e3b84, top ``final.odb`` 20b8c101a859; ``make handoff``). The mean clock arrival is 562.8 ps at SS and 422.1 ps at FF. The decision port's margin is 167.8 ps of setup slack at functional SS.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports
     - Functional, SS
     - Functional, FF
     - Shift, SS
     - Shift, FF
   * - sym_data
     - 36.7 / 79.0
     - 262.4 / 10.8
     - 9095.7 / 79.0
     - 9321.4 / 10.8
   * - sym_valid, ovh, sof
     - 110.3 / 124.8
     - 284.9 / 33.3
     - 9169.3 / 124.8
     - 9343.9 / 33.3
   * - dec_data
     - 167.8 / 88.0
     - 225.5 / 34.6
     - 9226.8 / 88.0
     - 9284.5 / 34.6
   * - dec_valid
     - 141.0 / 124.2
     - 217.3 / 59.1
     - 9200.0 / 124.2
     - 9276.4 / 59.1
   * - llr_data
     - 124.2 / 93.7
     - 321.4 / 50.9
     - 9183.1 / 93.7
     - 9380.4 / 50.9
   * - llr_valid, resp
     - 227.2 / 171.0
     - 377.6 / 82.4
     - 9286.2 / 171.0
     - 9436.5 / 82.4
   * - rst_n
     - 93.9 / 111.9
     - 266.7 / 30.3
     - 9197.9 / 111.9
     - 9370.7 / 30.3
   * - scan_en
     - untimed
     - untimed
     - untimed
     - untimed
   * - scan_in
     - 66.0 / 100.1
     - 250.3 / 21.7
     - 7595.0 / 100.1
     - 7779.3 / 21.7
   * - scan_out
     - 124.8 / 509.4
     - 346.8 / 350.4
     - 7233.8 / 509.4
     - 7455.8 / 350.4

.. end generated port-slack

Constraints
^^^^^^^^^^^

The standalone SDC files need nothing of the project. Each is the block's or
the tile's constraints of one mode with every value resolved, for one
corner. Port delays count from the clock port: an input delay is its budget
plus the clock's arrival at the register nearest the mean, late for the
maximum and early for the minimum, and an output delay its budget less that
arrival. Timing the tile with its standalone files gives the same port
slacks as its working constraints, and the same holds for the block, timed
flat.

Timing views
^^^^^^^^^^^^

The specification holds the tile's views to flat timing within 10 ps at every
tile port. For the block's own views, no figure is set; their agreement with
flat timing at the block's ports is measured by ``make handoff`` and stated
here. Flat timing of the ports takes each tile by its interface netlist, its
clock network to every flop, the nets of its scan enable and the paths
between its registers and the pins that the block's ports reach, with that
part of its SPEF. It agrees with the whole flat design of the own checks
within the figure given, at those tile pins and at the mean clock arrival.

.. begin generated model-agreement

The block's views against flat timing, view minus flat in ps, worst setup / hold difference in each group, the number of ports more than 10 ps apart and of checks in only one session (tile ``final.odb`` 59c7820e3b84, top ``final.odb`` 20b8c101a859; ``make handoff``). The interface netlists agree with the full flat design within 0.14 ps, and the input arrivals of the standalone constraints with the working ones within 0.00 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Ports
     - Functional, SS
     - Functional, FF
     - Shift, SS
     - Shift, FF
   * - sym_data
     - +3.9 / +2.1 (0 over, 0 alone)
     - +1.9 / +1.0 (0 over, 0 alone)
     - +3.9 / +2.1 (0 over, 0 alone)
     - +1.9 / +1.0 (0 over, 0 alone)
   * - sym_valid, ovh, sof
     - +2.0 / +0.9 (0 over, 0 alone)
     - +0.6 / +0.5 (0 over, 0 alone)
     - +1.9 / +0.9 (0 over, 0 alone)
     - +0.6 / +0.5 (0 over, 0 alone)
   * - dec_data
     - -0.7 / +5.0 (0 over, 0 alone)
     - +0.2 / +2.2 (0 over, 0 alone)
     - -0.7 / +5.0 (0 over, 0 alone)
     - +0.2 / +2.2 (0 over, 0 alone)
   * - dec_valid
     - -0.7 / +2.7 (0 over, 0 alone)
     - +0.1 / +0.7 (0 over, 0 alone)
     - -0.7 / +2.7 (0 over, 0 alone)
     - +0.1 / +0.7 (0 over, 0 alone)
   * - llr_data
     - -1.1 / +5.1 (0 over, 0 alone)
     - +0.9 / +2.4 (0 over, 0 alone)
     - -1.1 / +5.1 (0 over, 0 alone)
     - +0.9 / +2.4 (0 over, 0 alone)
   * - llr_valid, resp
     - -7.7 / +9.5 (0 over, 0 alone)
     - -3.3 / +3.9 (0 over, 0 alone)
     - -7.7 / +9.5 (0 over, 0 alone)
     - -3.4 / +3.9 (0 over, 0 alone)
   * - rst_n
     - +2.0 / +0.9 (0 over, 0 alone)
     - +0.6 / +0.5 (0 over, 0 alone)
     - +2.0 / +0.9 (0 over, 0 alone)
     - +0.6 / +0.5 (0 over, 0 alone)
   * - scan_en
     - untimed
     - untimed
     - untimed
     - untimed
   * - scan_in
     - +1.9 / +1.1 (0 over, 0 alone)
     - +0.5 / +0.8 (0 over, 0 alone)
     - +1.9 / +1.1 (0 over, 0 alone)
     - +0.5 / +0.8 (0 over, 0 alone)
   * - scan_out
     - +3.3 / +4.2 (0 over, 0 alone)
     - +3.7 / +1.6 (0 over, 0 alone)
     - +3.3 / +4.2 (0 over, 0 alone)
     - +3.7 / +1.6 (0 over, 0 alone)

.. end generated model-agreement

A difference is the view's slack less the flat slack, so a negative one is
pessimistic. Each view serves both modes, with the checks of the functional
and the scan paths together. The kit's clock gate passes no rising clock edge
in OpenSTA while its test enable is held high, so the flat sessions hold each
gate's test enable low in shift mode instead, which passes both edges as the
cell does. Every register is then timed in both sessions.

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

Power at TT on the sustained workload, as each level's signoff run reports it (tile ``final.odb`` 59c7820e3b84, top ``final.odb`` 20b8c101a859; signoff runs):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Power (mW)
     - ``sdm_tile``, one tile
     - ``sinopia_sdm``, whole block
   * - Internal
     - 12.00
     - 16.13
   * - Switching
     - 7.04
     - 2.74
   * - Leakage
     - 0.19
     - 0.35
   * - Internal + switching + leakage
     - 19.22
     - 19.22
   * - Clock
     - 4.03
     - 2.70
   * - Sequential
     - 6.08
     - 1.84
   * - Combinational
     - 9.11
     - 2.99
   * - Macros
     - 0.00
     - 325.24
   * - Total, clock + sequential + combinational + macros
     - 19.22
     - 332.78

The tile's internal, switching and leakage power add to its total, and so do its clock, sequential, combinational and macro groups, up to rounding. The top's four groups add to its total in the same way. Its macro group holds the 16 tiles at the 19.22 mW of the tile's own run (307.56 mW) and the two SRAMs at 8.84 mW each. The top's internal, switching and leakage power add to only 19.22 mW, the 7.53 mW of its own cells and the 11.68 mW that the SRAMs' Liberty views give. The tiles' views carry no power, and the tiles' own runs and the 6.00 mW added for the SRAMs count only in the macro group.

Each level's static IR drop per rail is measured from its own pins. The top's worst drop is at sram_clock_1.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Level
     - IR drop VDD
     - IR drop VSS
     - Limit
   * - ``sdm_tile``
     - 0.49% (3.4 mV)
     - 0.78% (5.4 mV)
     - 1.5%
   * - ``sinopia_sdm``
     - 0.88% (6.1 mV)
     - 0.74% (5.2 mV)
     - 1.5%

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

Chain lengths in flops, from the shift simulation through every chain (tile ``final.odb`` 59c7820e3b84, top ``final.odb`` 20b8c101a859; own scan check, pass):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 16 28

   * - Chain
     - Control section
     - Tiles
     - Total
     - Data at scan_out
   * - 0
     - 524
     - 16 x 583
     - 9852
     - as shifted in
   * - 1
     - 524
     - 16 x 583
     - 9852
     - as shifted in
   * - 2
     - 525
     - 16 x 583
     - 9853
     - inverted
   * - 3
     - 524
     - 16 x 583
     - 9852
     - as shifted in
   * - 4
     - 524
     - 16 x 583
     - 9852
     - as shifted in
   * - 5
     - 525
     - 16 x 583
     - 9853
     - inverted
   * - 6
     - 524
     - 16 x 583
     - 9852
     - as shifted in
   * - 7
     - 525
     - 16 x 583
     - 9853
     - inverted

.. end generated scan

Known limits
------------

- The SRAM has no layout and a typical view only: its cells are empty in the
  GDS, and its timing, power and IR drop figures are estimates.
- The block's views are measured against flat timing but held to no figure
  (Timing views).
