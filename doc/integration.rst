Integration
===========

Sinopia-SDM is delivered as the hard block ``sinopia_sdm``, one for each
digital subcarrier, placed between carrier recovery and the FEC decoder. It
contains 16 instances of the hard macro ``sdm_tile`` and the control section
with its two SRAMs. It has one clock, one synchronous reset and no
parameters to set. Its port behaviour is specified in the Interface document
and its arithmetic in the Datapath document.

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

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Views
   * - ``sdm_tile``
     - LEF, GDS, and Liberty at SS, TT and FF taken from the routed,
       extracted database, with the netlist, SPEF and SDC
   * - ``sinopia_sdm``
     - GDS, LEF and Liberty of the whole block

The chip instantiates only the top level, and its views contain the tiles.
Timing through the tile's Liberty models must agree with flat timing within
10 ps at every tile port. The Makefile builds every view from the routed
databases of a clean checkout.

The SRAM macro has only a typical timing view, so every figure on paths
through its pins is an estimate.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - west
     - ``sym_valid``, ``sym_ovh``, ``sym_sof`` and ``dec_valid`` beside lane
       0, and lane k of ``sym_data`` and ``dec_data`` beside tile k
   * - east
     - ``llr_valid`` and ``llr_resp`` beside lane 0, and lane k of
       ``llr_data`` beside tile k
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

Lane 0 sits at the south end of the column, lane 15 at the north end. The
supply pins ``VDD`` and ``VSS`` are vertical M7 straps across the whole
block. The chip's grid joins them from above. The block's static IR budget
of 3% counts from these pins, and the drop in the chip's grid down to them is
outside it.

Port timing
-----------

Every data port is registered inside the block, in a tile or in the control
section. Between the register and the port there are only buffers, and on
bits 31 to 0 of ``llr_data`` the response multiplexer. The budgets below are locked. They
count from the mean clock arrival at the block's flops, so the neighbouring
blocks are expected to balance their clock trees to that arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Budget (functional mode)
     - Left inside the block
   * - ``sym_*``
     - input, 425 ps maximum, 0 ps minimum
     - 488 ps
   * - ``llr_*``
     - output, 375 ps
     - 538 ps
   * - ``dec_*``
     - output, 612 ps
     - 301 ps

The clock period is 941 ps in functional mode and 10 ns in scan shift. Setup
uncertainty is 28 ps and hold uncertainty 8 ps. Every port is modelled with a
``BUFx2`` driver and a 4 fF load. The decision budget leaves carrier
recovery the rest of the cycle for its loop, so the decision path inside the
block has no logic after its register.

The clock enters at the south edge and rises through a balanced tree in the
west strip. The block's targets are at most 595 ps of insertion delay to any
flop at SS and at most 100 ps of skew. The budgets count from the mean clock arrival at the block's flops, which is
known only once the tree is built.

Reset and test
--------------

``rst_n`` is active low and synchronous to ``clk``. Its minimum length, the
cycle from which the outputs are zero, and the first input cycle accepted
after it are given in the Interface document, section Resets. No input is
accepted while the logic behind it is in reset, and every output is defined
in every cycle, so no gating of the outputs is needed around a reset.

The block has 8 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, and
shifts at 100 MHz. ``scan_en`` must be held at 0 in functional mode.

Status
------

The block is signed off when both levels pass sign-off in one run from a
clean checkout. Views delivered before that come from the best routed
database, and the README lists the items still open.
