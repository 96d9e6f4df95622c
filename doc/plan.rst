Implementation plan
===================

Sinopia-SDM is built on ASAP7 at 1.0625 GHz (941 ps) as two levels. The tile
``sdm_tile`` demaps one lane and is hardened once as a macro. The top level
``sinopia_sdm`` stacks 16 instances of it in one column and adds the control
section ``sdm_ctrl`` as soft logic with its two 64x64 1R1W SRAMs, the clock
and broadcast distribution, and the port buffers. The top has no registers
between its ports and the tiles, only buffers and the response multiplexer on
lane 0 of ``llr_data``, so every data port is registered inside a tile or the
control section.

The behaviour at the ports is specified in the Interface document, and the
arithmetic in the Datapath document. Cycle n below is an input cycle at the
top's ports, as defined there.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Contents
   * - ``sdm_tile``
     - One lane: gain, slicer, weighted-distance LLRs, error terms, both
       table banks, one stage of each chain
   * - ``sdm_ctrl``
     - Configuration, sequencer, accumulator with two ``sdm_sram_64x64``,
       estimator, loader, response
   * - ``sinopia_sdm``
     - 16 tiles, ``sdm_ctrl``, clock tree, broadcast tree, port buffers,
       response multiplexer

The SRAMs are the kit macro ``fakeregfile_64x64`` behind the wrapper
``sdm_sram_64x64``, and every clock gate is the kit's ICG cell behind
``sdm_clock_gate``, whose test enable is ``scan_en``.

The number of candidate levels per dimension, ``CANDIDATES``, is a parameter
of the tile. It moves the tile's size more than anything else and does not
change throughput. It was planned at 6, and any value from 4 to 8 is accepted. The first
synthesis gave 36,986 to 52,891 cells for 4 to 8, all above the estimate of
27,000, so it is set to 4, in ``sdm_pkg``.

Tile
----

A tile takes one dual-polarization symbol per cycle. The register stages
below are counted from the input register, and each row gives the cycle at
whose end the stage is written.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Written at end of
     - Contents
   * - 1
     - n
     - ``sym_data`` at the west edge. No reset and no clock gate, because
       the symbol's valid is not known yet
   * - 2
     - n + 1
     - Data delayed to meet the control broadcast
   * - 3
     - n + 2
     - ``ctl_valid``, ``ctl_class``, ``ctl_bank`` and ``ctl_acc`` captured
       with the stage-2 data
   * - 4
     - n + 3
     - Gain, the four weights of each polarization and the LLR scale of
       (class, bank), read once and carried down the pipeline
   * - 5
     - n + 4
     - Scaled values y of the four dimensions
   * - 6
     - n + 5
     - Sliced index and candidate window base of each dimension
   * - 7
     - n + 6
     - Decision register at the west edge, driving ``dec_data`` in n + 7
   * - 7 to 12
     - n + 6 to n + 11
     - Candidate distances, squares times weights, minima per label bit,
       difference times scale, rounding and saturation
   * - 13
     - n + 12
     - LLR register at the east edge, driving ``llr_data`` in n + 13

The decision and LLR registers are not clock gated and load zero when the
symbol is not valid, so a cycle without a symbol gives zero outputs. The
other stages may be gated by valid.

Since a symbol reads its table entry once at stage 4, a load into the
inactive bank never changes a symbol in flight, and a commit switches gain,
weights and scale for the same symbol cycle in every lane.

The error path takes the scaled values, the level values, and the symbol's
valid and ``ctl_acc`` from stage 6 (visible in n + 6). They pass a delay line
of 15 minus ``tile_id`` cycles (a 15-deep line with a 16-to-1 tap
multiplexer) and then a fixed pipeline that forms the terms of the Datapath
document, section Error measurement, so that the own-term register of tile t
is visible in cycle n + 25 - t. This
delay makes every chain word the sum of a single input cycle's 16 symbols,
since the tiles are identical and learn their place only from ``tile_id``,
which is tied at the top.

Tile pins
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 12 48

   * - Pin
     - Dir
     - Width
     - Edge, layer
     - Fields
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - west, M4
     - At the same offsets in every tile
   * - ``tile_id``
     - in
     - 4
     - west, M4
     - Tied at the top
   * - ``ctl_valid``, ``ctl_class``, ``ctl_bank``, ``ctl_acc``
     - in
     - 5
     - west, M4
     - Control broadcast
   * - ``sym_data``
     - in
     - 32
     - west, M4
     - XI [7:0], XQ [15:8], YI [23:16], YQ [31:24]
   * - ``dec_data``
     - out
     - 12
     - west, M4
     - XI [2:0], XQ [5:3], YI [8:6], YQ [11:9]
   * - ``llr_data``
     - out
     - 72
     - east, M4
     - Dimension d in [18d+17:18d], LLR j in [18d+6j+5:18d+6j]
   * - ``ps_in_sum_a``
     - in
     - 32
     - north, M5
     - X [15:0], Y [31:16], signed
   * - ``ps_in_sum_a2``, ``ps_in_sum_p2``
     - in
     - 52 each
     - north, M5
     - X [25:0], Y [51:26]
   * - ``ps_in_sum_d2``
     - in
     - 22
     - north, M5
     - X [10:0], Y [21:11]
   * - ``ps_in_sum_y2``
     - in
     - 36
     - north, M5
     - X [17:0], Y [35:18]
   * - ``ps_out_sum_*``
     - out
     - as above
     - south, M5
     - Same x offsets as the matching ``ps_in`` pins
   * - ``ld_in_valid``
     - in
     - 1
     - south, M5
     - Load word present
   * - ``ld_in_addr``
     - in
     - 5
     - south, M5
     - [4] bank, [3] scale word, [2:1] class, [0] polarization
   * - ``ld_in_data``
     - in
     - 36
     - south, M5
     - Entry: gain [11:0], w1 [17:12], w3 [23:18], w5 [29:24],
       w7 [35:30]. Scale word: scale [3:0]; ``ld_in_addr[2:0]`` and the
       other data bits are ignored
   * - ``ld_out_*``
     - out
     - 1, 5, 36
     - north, M5
     - Same x offsets as ``ld_in_*``. Address and data are free while
       valid is 0
   * - ``scan_in``
     - in
     - 8
     - south, M5
     -
   * - ``scan_out``
     - out
     - 8
     - north, M5
     - Same x offsets as ``scan_in``

Control section
---------------

The control section registers ``sym_valid``, ``sym_ovh``, ``sym_sof`` and lane
0 of ``sym_data`` at the end of cycle n (stage c1). Stage c2, at the end of
n + 1, registers the broadcast, which reaches every tile's ``ctl_*`` pins
through buffers in cycle n + 2. ``dec_valid`` (n + 7), ``llr_valid`` and
``llr_resp`` (n + 13) come from registered delay lines.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - Configuration
     - Decodes the 32-bit words of overhead cycles. Keeps three copies of
       the configuration: staged (written by words), next (what the loader
       sends) and in force (committed, and returned by reads). ``APPLY``
       copies staged into next. Reads return registers only, because the
       SRAM read port is busy in every symbol cycle
   * - Sequencer
     - Slot counter, class lookup in the 64 x 2-bit pattern, active bank,
       measurement flag and commit timing. Drives ``ctl_*`` and the output
       valid delay lines
   * - Accumulator
     - Two ``sdm_sram_64x64`` (X and Y), one read-modify-write of slot s per
       chain word. The SRAM is read two cycles before the word arrives and
       written after the add. Measured words of one slot are at least 64
       cycles apart, so no write is forwarded. A 64-bit first-visit mask, cleared when a window starts, makes
       a slot's first word of the window write instead of add, so the SRAMs
       need no clearing and no reset. Per class and polarization, registers
       sum a (28 bits signed), d2 (23) and y2 (30)
   * - Estimator
     - Folds the 64 slots of both SRAMs into per-class A2 and P2 (38 bits
       each), then runs the integer algorithm of the Datapath document,
       section Estimation, with one sequential restoring divider of 48-bit
       operands and a shift-add multiplier. Results go into the next copy
   * - Loader
     - Sends eight entries and the LLR scale, nine words, up the load chain
       into the inactive bank
   * - Response
     - Registers the value of a read so that ``llr_resp`` and the word leave
       in n + 13. A multiplexer beside tile 0's east edge puts the word on
       lane 0 of ``llr_data``, which the tile drives to zero in that cycle

The fold starts once the window's last chain word has arrived, at W + 26 at the
latest (W as in the Interface document, section Estimation windows), and the
plan waits until W + 32. The fold, the estimate and the load must be finished
by about W + 6100 for any pattern and window length, so that the last word has
reached tile 15 before the earliest estimator commit at W + 6144. An
``APPLY`` load starts right after the ``APPLY`` word and has the 64 cycles
before its commit.

Chains
------

The partial-sum and load chains have one register per tile. Their pins, like
those of the scan chains, sit at the same offsets on the north and south
edges, so the nets between stacked tiles cross the channel straight on M5.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Chain
     - Direction
     - Timing
   * - Partial sums
     - tile 15 to tile 0, then into the control section
     - Tile t registers ``ps_in`` plus its own terms and drives
       ``ps_out`` in cycle n + 26 - t. Tile 15's ``ps_in`` is tied to zero,
       so the control section sees the 16-lane sum of symbol cycle n in
       n + 26, and keeps a 26-cycle delay line of (valid and measured,
       slot, class) to match it
   * - Table load
     - control section to tile 0, then north to tile 15
     - A word that the control section drives in cycle x is in tile t's
       load register in x + t + 1 and written into its table at the end of
       that cycle, so tile 15 holds it from x + 17. A commit symbol cycle n
       reads its entry in n + 3, so the last word must leave by n - 14
   * - Scan
     - south to north
     - 8 chains per tile. At the top, chain k runs from ``scan_in[k]``
       through the control section's segment and tiles 0 to 15, then back
       down the west strip to ``scan_out[k]``. Shift runs at 100 MHz

Reset
-----

``rst_n`` is active low and synchronous, and scan flops of ASAP7 have no
asynchronous reset, so every reset in the design is synchronous. The reset
reaches the tiles and the output registers through three registers, and data
and valid leave reset together. With ``rst_n`` low in cycles R to E - 1:

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Register
     - Input
     - Low in cycles
     - Resets
   * - control ``rst_q1``
     - ``rst_n`` port
     - R + 1 to E
     - All control logic, including stages c1 and c2
   * - control ``rst_q2``
     - ``rst_q1``
     - R + 2 to E + 1
     - Nothing locally. Drives every tile's ``rst_n`` pin through the
       broadcast tree
   * - control ``rst_q3``
     - ``rst_q2``
     - R + 3 to E + 2
     - Output valid and response delay registers after c2
   * - tile ``rst_q3``
     - tile ``rst_n`` pin
     - R + 3 to E + 2
     - Valid bits, decision and LLR registers, both table banks,
       partial-sum registers, load-chain valid

At its own pins, with its ``rst_n`` low in cycles R' to E' - 1 (R + 2 to
E + 1 in the block), a tile ignores ``ctl_*`` and ``ld_in_*`` of cycles R' to
E' and accepts them from E' + 1. ``dec_data``, ``llr_data`` and
``ld_out_valid`` are 0 from R' + 2 until the outputs of the inputs accepted
from E' + 1, and ``ps_out_*`` is 0 in R' + 2 to E' + 1. A load word in R'
still leaves on ``ld_out_*`` in R' + 1, but the reset wins over its write into
the tile's own table on the same edge.

Every clock gate's enable is its function enable ORed with the local reset,
so gated registers receive the edge that applies their synchronous reset.

The first reset edge of the output registers ends cycle R + 3, so outputs are
unchanged up to R + 3 and zero from R + 4. Stages c1 and c2 are cleared at the
ends of cycles R + 1 to E. This drops input cycles R + 1 to E at c1, and input
cycle R, which is in c1 during R + 1, at c2. Input cycle E + 1 is the first
one accepted. Its broadcast reaches the tiles in E + 3, a cycle after their
last reset edge at the end of E + 2.

The minimum length follows from the same count. Every register above, and
every register that it resets, takes its reset at a single edge, and no reset
value depends on another register's, so one low cycle would already reach all
of them. The Interface document, section Resets, sets the minimum at two
cycles, one more than the chain needs.

Clocking
--------

There is one clock, ``clk``, at 941 ps in the functional mode and 10 ns in
scan shift. The requirements allow at most 595 ps of insertion delay to any
flop and 350 ps inside a tile, with 100 ps of skew overall and 80 ps inside a
tile. They were shared out as follows at SS, and the last column gives the
built design.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Part
     - Plan
     - Requirement
     - Built, SS
   * - Clock port to a tile's ``clk`` pin, or to the control's branch point
     - 360 ps
     -
     - 401.2 to 411.6 ps
   * - Tile ``clk`` pin to its flops
     - 220 ps
     - 350 ps
     - 151.2 to 187.2 ps
   * - Clock port to any flop
     - 580 ps
     - 595 ps
     - 583.2 ps
   * - Skew inside a tile
     - 70 ps
     - 80 ps
     - 36.1 ps
   * - Skew between the tile pins and the control's flops
     - 30 ps
     -
     - control's flops 4.8 ps before the tiles' on the mean
   * - Skew overall
     - 100 ps
     - 100 ps
     - 65.0 ps
   * - Decision registers against the mean arrival
     - within 30 ps
     -
     - 7.8 to 19.4 ps early

The built figures come from the top's fifth pass (flow of commit eb6a647 on
the tile of commit ca56a7f), routed, extracted and timed flat by the
project's clock check. The tile's own tree is measured on the tile alone
after its timing ECO, by the flow's report.

At the top, a hand-placed balanced binary tree in the west strip drives the
16 tile clock pins, which sit at the same offset on every tile's west edge. It
hangs from a trunk that enters at the south clock port and rises to the
middle of the column, so every tile pin is the same length of wire from the
port, about 1,300 um for the 1,288 um column. The trunk and tree run on M7
(vertical) and M6 at minimum width with double spacing. The extraction rules
give every width the resistance of the minimum width, so a wider wire would
only add capacitance. Repeaters are SLVT BUFx12f at most 170 um apart, 25 in
all with the control's branch. Timed at floorplan with the extracted wire
figures (12.5 ohm/um and 0.12 fF/um on M7), the trunk reached the tile pins
in 412 to 416 ps at SS, above the 360 ps planned when the tile was expected
to be 50 um tall. Routed and extracted, it reaches them in 401.2 to
411.6 ps. The tile's own tree therefore had to come well under the planned
220 ps. Built by hand, it takes 151.2 to 187.2 ps from the pin, and the
latest flop sees the clock at 583.2 ps, 11.8 ps within the limit.

The control section's clock is a further branch from the same root, run back
down with the same wire length and the same repeaters, so that its flops
track the tile pins from SS to FF. A chain of delay cells near the port would
match at SS only. Cells speed up about 1.8 times from SS to FF and repeated
wire about 1.3 times, so such a branch arrives about 60 ps early at FF. That
breaks the 100 ps skew and needs about 100 ps of hold delay on the paths
from the control section into tile 0.

Clock gates sit on the pipeline stages (by valid), the table banks (by load
enable), and the control's configuration, divider and accumulator registers.

Inside the tile, the top of the tree is built by the flow rather than by the
tree builder. A BUFx16f root stands at the ``clk`` pin and five trunk buffers
at the centres of its loads; the trunk for the east third of the tile is a
second BUFx16f at the pin, so that its long wire costs no extra stage. The
ungated registers, which lie along the four edges, get one root buffer for
each edge. Clock gates with 100 flops or more are ICGx5 and drive the first
level of their subtree themselves; the builder makes only the subtrees below
the gates and the register roots. The stock tree took 232 to 269 ps from the
pin, most of it in delay buffers that matched the ungated registers to the
gates and in the 75 um from the pin to a root in mid-die.

The control section's branch ends at a buffer in the west strip, level with
the middle of the section, and the top of the section's tree is built by the
flow as in the tile. The branch buffer drives five trunk buffers at the
centres of five groups of its loads; those are the clock gates and four root
buffers, one for each group of the ungated registers by location. Clock gates
with 100 flops or more are ICGx5, and below a large gate or a register root
the builder's root buffer is taken out where it would drive at most eight
buffers. The builder makes only the subtrees. A leaf that comes 20 ps or more
after the mean of the register leaves moves to the nearest buffer of the same
level, and each SRAM's clock pins get a buffer of their own, fed beside the
nearest leaf of the ungated registers, since their 25 fF pins would slow the
leaf's flops. With the builder's tree below a buffer in mid-section, the
section's flops came about 40 ps after the tiles' and set the insertion delay
(run record "Top, fourth pass (to global route)"); a branch buffer a third of the way across the
section, which balanced the wires to the trunk buffers, put them 11 ps later
on the mean at global route (run record "Top, fifth pass (control section's clock tree)"). With the section
placed as a region its registers lie nearer the branch point and came 15.8
ps ahead of the tiles' flops at SS, extracted; since model-based timing sees
only the top's registers, its port budgets then counted from a mean 15 ps
earlier than flat timing's. The branch buffer therefore drives one more
trunk buffer beside it, which drives the five: at global route the section's
mean then meets the tiles' flops' (612.5 ps against about 612.4 at SS; run
record "Clean make signoff").

Each scan chain returns from tile 15's north end down the west strip to its
port, about 1,250 um. Every wire of a return is split into steps of at most
150 um, after setup repair at placement and again after global route's
repair, since setup repair removes repeaters that its estimate does not
need, and routed wires of 290 um read 0.41 ns of slew against 0.32.

Floorplan
---------

::

    north +-----+-----------------------------+-----+
          |     |  tile 15                    |     |
          |     +-----------------------------+     |
          |  W  |  channel, 3.78 um           |  E  |
          |  e  |  ...                        |  a  |
    sym,  |  s  |  tile 1                     |  s  |  llr
    dec   |  t  +-----------------------------+  t  |
          |     |  tile 0                     |     |
          |     +-----------------------------+     |
          |     control section        SRAM  SRAM   |
    south +-----------------------------------------+
            clk, rst_n, scan_en, scan_in, scan_out

Tile outline
^^^^^^^^^^^^

The tile is twice as wide as tall at 58% starting utilization. This keeps
the column short, and puts the chain and scan pins, about 240 on each of the
north and south edges, on the long edges. At about 0.11 um\ :sup:`2` a cell
on average (flops take 0.29 to 0.36 um\ :sup:`2`), the estimate gives

.. math::

   27000 \times 0.11 = 2970 \ \mu m^2, \qquad
   2970 / 0.58 = 5120 \ \mu m^2 = 2h \cdot h,

so h = 50.6 um and w = 101 um, about 100 x 50 um. The first synthesis set
the outline from its own cell area instead. With 4 candidates the tile has
5,731 um\ :sup:`2` of cells after synthesis and 6,071 um\ :sup:`2` once scan
flops are swapped in. The floorplan keeps a margin of 1.08 um around the core
and rounds the height to whole rows of 0.27 um:

.. math::

   6071 / 0.58 = 10467 \ \mu m^2 = (2h - 2.16)(h - 2.16),

so h = 73.97 um, or 274 rows. The die is 147.96 x 73.98 um (10,946
um\ :sup:`2`), within the specification's goal of at most 10,950
um\ :sup:`2` for the tile, and the core 145.80 x 71.82 um, 58.0% filled at
the start. After routing, the port buffers and the timing ECO, the cells take
6,972.5 um\ :sup:`2`, 66.6% of the core (66.9% with the taps), in the tile of
commit ca56a7f. The tile routes on M1 to M5.

Column and strips
^^^^^^^^^^^^^^^^^

The 16 tiles stand in one column with lane 0 at the south, at a pitch of
77.76 um. The 15 channels between them are 3.78 um, within the limit of
10 um, and carry only the chain nets, so the column is 16 x 73.98 + 15 x 3.78
= 1,240.38 um tall (860 um with the planned 100 x 50 um tile). With the
control section below it and 4.86 um at the north for the tie cells of tile
15's ``ps_in`` pins, the block is 1,288.44 um tall.

The west strip, 8.64 um wide, holds the clock tree, the broadcast tree, the
scan return repeaters, the ``tile_id`` ties and the west port buffers. The
top's ``sym_data`` and ``dec_data`` pins of each lane sit beside its tile. The east strip,
4.48 um wide, holds the LLR port buffers and, beside tile 0, the response
multiplexer. The block is therefore 8.64 + 147.96 + 4.48 = 161.08 um wide,
and its die of 161.08 x 1,288.44 um (207,544 um\ :sup:`2`) is within the
specification's goal of at most 207,600 um\ :sup:`2`. These are the figures
of the top's fifth pass. The stock tap insertion leaves regions narrower than
14 um without taps, so the floorplan script places the strips' taps.

Control region
^^^^^^^^^^^^^^

The control section spans the full block width at the south, about 112 x 42
um (4,704 um\ :sup:`2`). It holds 17,000 x 0.11 = 1,870 um\ :sup:`2` of cells
and two SRAMs of 8.36 x 28.0 um (468 um\ :sup:`2` together), about 50% of the
area before hold buffers. The SRAMs stand at its east side, below tile 0's
``ps_out`` pins, side by side because the section is too low to stack them.
Their pins are all on the left edge (M4), so both face west towards the
accumulator, with a gap beside the eastern one for its pins. Every SRAM input
needs about 50 ps of hold delay at every corner, about five buffers, which are
placed in that gap and west of the macros. The SRAM has only a typical timing
view, so figures on paths through its pins are estimates.

Every register of the section is placed in it, with the section's clock gates
and logic. For global placement the section is a region that runs from the
tile column's west edge to 0.54 um short of the western SRAM, 123.0 x 42.1 um
(5,181 um\ :sup:`2`). Its group holds every cell that synthesis makes for the
section except the response multiplexer and the ties of the tile pins, and the
buffers of the section's own inputs on the south edge (``rst_n``, ``scan_en``,
``scan_in``). The west strip below tile 0 is left to the strip's port buffers
and trees, and the gap between the SRAMs and the rows around them to the
SRAMs' hold buffers. The top's 3,073 um\ :sup:`2` of cells after scan
insertion, nearly all of them the section's, fill 59% of the region, and the
target density of global placement is the group's cells with their padding
over 90% of the region, 0.78. The region holds for global placement only,
because the legalizer keeps every cell outside a region's group out of it, and
the buffers that repair and the clock tree add later join no group.

No register is given an area outside the section. The registers of stage c1,
which take lane 0's words, and the response registers could stand beside tile
0 at lane 0's pins, but from the section they keep 92 ps and 121 ps of setup
slack at global route (run record "Top, control section placement"). A register that
lies outside the section fails the floorplan check.

The planned block outline is about 112 um wide and 910 um tall. With the
placed tile the top placement run used 161.1 x 1288.4 um, with channels of
3.78 um, and the larger outline lengthens the clock trunk (see Clocking). The
top routes on M1 to M7, with M6 and M7 over the tiles carrying the top's grid,
the clock trunk and the long broadcast nets. The broadcast nets are routed
like the trunk, as clock nets on M4 to M7 with double spacing: at minimum
spacing the seven runs beside one another loaded each 170 um stage with 33 to
48 fF and took 80 to 100 ps a stage at SS.

Power grid
----------

The tile has M1 and M2 rails along its rows and vertical M5 straps, which are
its supply pins. The top joins them with horizontal M6 straps over the tiles,
and its vertical M7 straps are the block's supply pins. In the control
section and the strips the top has rails and M5 straps of its own, and the
M5 straps cross the SRAMs' horizontal M4 supply stripes, at 1.08 um over the
SRAMs. Each SRAM also has a pair of M7 straps over its middle, so that its
current does not cross the M6 straps to the column's M7 pitch of 10.8 um.

Static IR drop is limited to 3% of the supply per rail. Since the drops of the
two levels add, the tile is allowed 1.5% from its M5 pins and the top 1.5%
from its M7 pins to the tile pins and its own cells. Each SRAM counts at 3 mW.
Note that signoff adds those 3 mW to the 5.84 mW of the SRAM's Liberty view,
so its figure for the top counts each SRAM at 8.84 mW.

Budgets
-------

Timing counts from the mean clock arrival at the flops, since the neighbouring
blocks balance their trees to this one. Setup uncertainty is 28 ps, hold
uncertainty 8 ps, and hold is met at FF as well as SS. Derates are 5% early
and late on cells and nets. Every port is driven by a ``BUFx2`` and loaded
with 4 fF.

The tile's timing ECO, after its port buffers, repairs setup with 5 ps and
hold with 10 ps of margin on its own extracted wires, because timing across
the hierarchy has read hold inside a tile a few ps worse than the tile alone.
Signoff then gave the tile of commit ca56a7f +0.5 ps of setup slack at SS and
+7.3 ps of hold slack at FF. The top times the tiles through Liberty views
written from the routed tile, one corner a session. Their input checks and
output arcs are tables over data and clock slew, taken with the derates of the
tile's SDC, and each output has a second arc for its earliest path, since hold
at the top would otherwise take the latest.

Top ports
^^^^^^^^^

These budgets are locked.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Ports
     - Delay (func)
     - Left inside the block
   * - ``sym_*``
     - input 425 ps
     - 941 - 425 - 28 = 488 ps
   * - ``llr_*``
     - output 375 ps
     - 941 - 375 - 28 = 538 ps after the LLR register's clock
   * - ``dec_*``
     - output 612 ps
     - 941 - 612 - 28 = 301 ps after the decision register's clock

The decision port leaves the least. Of its 329 ps, the setup uncertainty
takes 28 ps, OCV on the launch and capture clock paths about 50 ps, and the
data path about 190 ps (the register's clock-to-output, the tile's pin
buffer, one top buffer and 4 fF). About 60 ps remain for a decision register
that is clocked later than the mean. The decision register therefore drives
the tile pin with no logic after it, the top adds one buffer, and the
decision registers are held within 30 ps of the mean arrival.

Tile ports
^^^^^^^^^^

The tile's own budgets are taken from the top's less the top's wire and
buffers. They count from the mean clock arrival at the tile's flops.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 52

   * - Pins
     - Input max
     - Output max
     - Derivation
   * - ``sym_data``
     - 475 ps
     -
     - Top input delay 425 ps plus the west-strip buffer and wire. Leaves
       438 ps to stage 1
   * - ``ctl_*``, ``rst_n``, ``tile_id``
     - 500 ps
     -
     - Control flop and the repeated broadcast wire with the tree's
       buffers, planned as about 900 um and 270 ps at SS. As built the
       broadcast climbs the 1,240 um column on M7 with the trunk's double
       spacing and an SLVT BUFx12f every 170 um, 46 to 52 ps a stage
       extracted (top, third pass). Leaves 413 ps to stage 3
   * - ``ps_in_*``, ``ld_in_*``
     - 250 ps
     -
     - The neighbour's chain register drives its pin directly, across a
       channel of at most 10 um. Leaves 663 ps, used by the partial-sum adder
   * - ``ps_out_*``, ``ld_out_*``
     -
     - 660 ps
     - Leaves 253 ps from the chain register to the pin
   * - ``dec_data``
     -
     - 650 ps
     - Top output delay 612 ps plus the west-strip buffer. Leaves 263 ps
   * - ``llr_data``
     -
     - 420 ps
     - Top output delay 375 ps plus the east-strip buffer. Leaves 493 ps
   * - ``scan_in``, ``scan_out``
     - 2000 ps
     - 2000 ps
     - Shift mode (10 ns). In functional mode 250 ps in and 660 ps out,
       as the chains

Input minimum delays are 0 ps. The chain budgets close only while the path
from a chain register to its pin stays under 250 ps less the channel wire.
This holds because nothing but a buffer follows the register, and flat timing
of the top checks it.

Size
^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Tile
     - Control section and top
   * - Cells, estimate
     - 27,000
     - 17,000
   * - ``cells`` in the limits
     - 54,000
     - 34,000
   * - Cells after synthesis
     - 44,928 (4 candidates)
     - 20,195
   * - Cells routed
     - 53,751
     - 28,336
   * - SLVT share of cells
     - at most 35% (19.8% routed)
     - at most 35% (8.4% routed)

The routed figures are those of the tile of commit ca56a7f and of the top's
fifth pass, without taps, fill and decaps, and the top's count is of its own
cells. The ``cells`` figure of each limits file is the size that signoff takes
as planned, and its size check holds the synthesized netlist to 1.5 times it
(81,000 cells for the tile, 51,000 for the top). The routed count is not held
to it, so a routed tile above 54,000 cells, after hold buffers, would not be
a miss.

The estimates gave the block about 16 x 27,000 + 17,000 = 449,000 cells. As
routed it holds 16 x 53,751 + 28,336 = 888,352 placed cells. The
weighted-distance multipliers and the 72-bit LLR bus set the tile's congestion
under the SLVT limit, so the tile is judged at global routing first.
