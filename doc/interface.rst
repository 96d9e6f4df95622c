Interface
=========

Sinopia-SDM demaps 16 dual-polarization symbols in every clock cycle of ``clk``
(1.0625 GHz). It has one clock and one synchronous reset. All data interfaces
are valid-only, without back-pressure, and every output is defined in every
cycle.

Cycle numbering in this document counts rising edges of ``clk``. An input
"in cycle n" is sampled at the edge that ends cycle n. An output "in cycle n"
is the value launched by the edge that starts cycle n, so an output with
latency L for an input in cycle n is seen in cycle n + L.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 5 7 74

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, 941 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs
   * - ``sym_valid``
     - in
     - 1
     - A symbol cycle or an overhead cycle is present
   * - ``sym_ovh``
     - in
     - 1
     - Overhead cycle: lane 0 carries a configuration word, lanes 1 to 15 are ignored
   * - ``sym_sof``
     - in
     - 1
     - This symbol cycle is slot 0 of the pattern (ignored in overhead cycles)
   * - ``sym_data``
     - in
     - 512
     - Lane k in bits 32k+31 to 32k, dimensions XI [7:0], XQ [15:8], YI [23:16], YQ [31:24] of the lane, each 8-bit two's complement
   * - ``dec_valid``
     - out
     - 1
     - Decisions valid
   * - ``dec_data``
     - out
     - 192
     - Lane k in bits 12k+11 to 12k, 3 bits per dimension, XI [2:0], XQ [5:3], YI [8:6], YQ [11:9]
   * - ``llr_valid``
     - out
     - 1
     - LLRs valid
   * - ``llr_resp``
     - out
     - 1
     - Lane 0 of ``llr_data`` carries a configuration response
   * - ``llr_data``
     - out
     - 1152
     - Lane k in bits 72k+71 to 72k. Dimension d (XI, XQ, YI, YQ as 0 to 3) in lane bits 18d+17 to 18d, LLR j of the dimension in bits 18d+6j+5 to 18d+6j, 6-bit two's complement

A cycle is one of three kinds:

.. list-table::
   :header-rows: 1

   * - ``sym_valid``
     - ``sym_ovh``
     - Kind
   * - 0
     - any
     - idle cycle, ignored
   * - 1
     - 0
     - symbol cycle, 16 symbols (one per lane)
   * - 1
     - 1
     - overhead cycle, one configuration word in ``sym_data[31:0]``

Outputs
-------

A symbol cycle n that is accepted gives ``dec_valid`` = 1 and its decisions in
cycle n + 7, and ``llr_valid`` = 1 and its LLRs in cycle n + 13. In every other
cycle ``dec_valid`` and ``dec_data`` are 0, and ``llr_valid``, ``llr_resp`` and
``llr_data`` are 0, except for a configuration response. A read in overhead
cycle n gives ``llr_resp`` = 1 in cycle n + 13, with ``llr_valid`` = 0, the
response word in ``llr_data[31:0]`` and zeros in the rest of ``llr_data``.
Because an overhead cycle carries no symbols, a response never meets LLRs.

The demapping of each symbol, the decision code and the LLR format are given
in the datapath document, section Demapping.

Pattern and slots
-----------------

Every symbol cycle has a slot number from 0 to 63. The slot is 0 in a symbol
cycle with ``sym_sof`` = 1, and otherwise one more (modulo 64) than in the
previous symbol cycle. Idle and overhead cycles do not advance it. After reset
the first symbol cycle has slot 0, whether or not ``sym_sof`` is set.

The pattern gives each slot a class:

.. list-table::
   :header-rows: 1

   * - Code
     - Class
     - Levels per dimension
     - Bits per dimension
   * - 0
     - QPSK
     - 2
     - 1
   * - 1
     - 16QAM
     - 4
     - 2
   * - 2
     - 64QAM
     - 8
     - 3
   * - 3
     - pilot, demapped and measured as QPSK
     - 2
     - 1

A ``sym_sof`` in a symbol cycle whose slot would otherwise not be 0 is
misaligned. It sets the slot to 0 as above, counts in ``STATUS``, and restarts
estimation (see Estimation windows).

Configuration words
-------------------

An overhead cycle carries one 32-bit word in ``sym_data[31:0]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:29
     - Opcode: 0 no operation, 1 write, 2 read, others ignored
   * - 28:24
     - Register address
   * - 23:0
     - Write data (ignored by a read)

A write changes a staged copy of the register, which has no effect until an
``APPLY`` command is written. A read returns the register's value in force
after every earlier input cycle. Only a read gives a response. The response
word is ``{3'b010, address, value}``, with the value in bits 23 to 0 and unused
bits zero. Reads of unused addresses return 0, and writes to them or to
read-only registers are ignored.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 8 60

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00 to 0x07
     - ``PATTERN`` g
     - RW
     - 0xAAAA
     - Classes of slots 8g to 8g+7, slot 8g+i in bits 2i+1 to 2i. The reset value makes every slot 64QAM
   * - 0x08 to 0x0F
     - ``GAIN`` e
     - RW
     - 0x400
     - Gain of entry e in bits 11 to 0, unsigned Q2.10. Entry e is class e/2 (integer division), polarization e mod 2 (0 for X, 1 for Y)
   * - 0x10 to 0x17
     - ``WEIGHT`` e
     - RW
     - 0x820820
     - Weights of entry e for level magnitudes 1, 3, 5 and 7 in bits 5:0, 11:6, 17:12 and 23:18, each 6-bit unsigned. The reset value sets every weight to 32
   * - 0x18
     - ``CONTROL``
     - RW
     - 0x080
     - Bits 2:0 window length exponent k (a window is 2^k pattern periods, a write of 7 stores 6), bits 7:4 LLR scale, bit 8 estimation enable
   * - 0x19
     - ``STATUS``
     - RO
     - 0
     - Bit 0 active bank, bit 1 window accumulating, bit 2 commit pending, bits 15:8 commits since reset (modulo 256), bits 23:16 misaligned ``sym_sof`` count (saturates at 255)
   * - 0x1A
     - ``PARAM``
     - RO
     - 0x1004
     - Bits 3:0 ``CANDIDATES`` (4), bits 15:8 number of lanes (16)
   * - 0x1B
     - ``COMMAND``
     - WO
     - 
     - Write with bit 0 set: ``APPLY``. Other bits are ignored, and a write with bit 0 clear does nothing

Reads of ``PATTERN``, ``GAIN``, ``WEIGHT`` and ``CONTROL`` return the values in
force (the committed ones), not the staged ones. A read of ``COMMAND`` returns
0. Writes and reads of the same register in consecutive overhead cycles need no
gap.

Tables and commits
------------------

Every tile holds two banks of the class table. A bank has eight entries (four
classes times two polarizations), each a gain and four weights, and one LLR
scale. Every symbol carries the number of the bank that was active in its
cycle, and uses that bank for its gain, its weights and its LLR scale. A change
of table therefore never splits a symbol cycle across lanes.

New values are written into the inactive bank of every tile and become active
at a commit. A commit takes place in a symbol cycle with slot 0, and that
symbol cycle is the first to use the new bank. At the same cycle the new
pattern (for ``APPLY``) takes effect, so the commit symbol cycle is the first to
be classified by it. The committed values are what reads of the table
registers return from then on, and ``STATUS.commits`` counts up by one.

``APPLY`` written in overhead cycle n takes the staged ``PATTERN``, ``GAIN``,
``WEIGHT`` and ``CONTROL`` values as they are after that write. Its commit is
the first symbol cycle with slot 0 in cycle n + 64 or later. Staged values
written after the ``APPLY`` wait for the next one. A later ``APPLY`` before the
commit replaces the earlier one, and the commit then counts from the later
one. ``APPLY`` cancels any estimation in progress, including a pending
estimator commit or restart.

After reset both banks of every tile and the registers in force hold the
reset values in the table above, bank 0 is active, and the staged copies hold
the same values.

Estimation windows
------------------

While ``CONTROL`` bit 8 is set in the values in force, the control section
measures the errors of every symbol in windows and updates the table at the end
of each one. The arithmetic is given in the datapath document, section
Estimation.

A window starts at a commit whose values have estimation enabled, or at the
restart after a misaligned ``sym_sof``, and lasts exactly 2^k pattern periods
of symbol cycles. Its symbols are measured (``ctl_acc`` is high for them). The
symbol cycle with slot 0 that follows the last period ends the window. Call its
cycle W. Symbols from cycle W on are not measured until the next window
starts. The estimator computes the new entries from the window's sums, and the
estimator commit is the first symbol cycle with slot 0 in cycle W + 6144 or
later. The next window starts at that commit.

A misaligned ``sym_sof`` in symbol cycle m while estimation is enabled cancels
the running window, or the estimate and commit that are pending, and stops
measurement. The next window starts at the first symbol cycle with slot 0 in
cycle m + 64 or later, without a commit. A pending ``APPLY`` commit is not
cancelled by a misaligned ``sym_sof``, and when it comes it starts a window as
usual.

``STATUS`` bit 1 is set while a window is accumulating, and bit 2 from the end
of a window, or from an ``APPLY``, until its commit.

Resets
------

Let the first cycle in which ``rst_n`` is low be R and the first cycle in which
it is high again be E. The reset must be at least 2 cycles long (E >= R + 2).

- Outputs in cycles up to R + 3 are unchanged by the reset. From cycle R + 4
  every output is 0 until the first outputs of symbols accepted after the
  reset.
- Input cycles from R to E are ignored. Symbols and configuration words from
  before R whose outputs fall in cycle R + 4 or later are lost.
- Every register, staged copy, table bank, counter and window returns to its
  reset value. The SRAMs are not cleared, and need not be.
- The first input cycle accepted after the reset is E + 1. Its symbols or its
  configuration word are handled as after any other reset. A symbol cycle in
  E + 1 gives decisions in E + 8 and LLRs in E + 14.

Ordering cases
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two overhead cycles in a row, write then read of one register
     - The read returns the value in force, which a write does not change until ``APPLY`` commits
   * - Write during traffic
     - Only the staged copy changes. Symbols are unaffected
   * - ``APPLY`` while an estimate, an estimator commit or a restart is pending
     - The estimate or restart is discarded, and ``STATUS`` bit 1 stays 0 until the ``APPLY`` commit. The ``APPLY`` commit follows its own rule
   * - Two ``APPLY`` before a commit
     - The second replaces the first
   * - Misaligned ``sym_sof`` during a window, the drain, the estimate or before the estimator commit
     - All of it is cancelled and the table in force stays. Measurement restarts at the first slot 0 at least 64 cycles later
   * - Misaligned ``sym_sof`` in the cycle that would be the estimator commit
     - The commit is cancelled, and measurement restarts as after any misaligned ``sym_sof``
   * - Misaligned ``sym_sof`` in the cycle in which a restart would start a window
     - The restart counts from this ``sym_sof``
   * - Misaligned ``sym_sof`` while an ``APPLY`` commit is pending
     - The ``APPLY`` commit goes ahead on the realigned slots. This holds in the commit cycle itself, where the commit starts its window if its values enable estimation, and no restart follows
   * - ``sym_sof`` in slot 0 (aligned)
     - No effect
   * - ``sym_sof`` in two consecutive symbol cycles
     - The second is misaligned
   * - A window ends while the estimator is busy
     - Cannot happen. The next window starts only at the commit of the current estimate, or after a cancel, which also stops the estimator and its table load
   * - SRAM read-modify-write of one slot in consecutive chain words
     - Cannot happen for measured words, because a slot recurs after 64 symbol cycles at the earliest, and every window starts at least 64 cycles after measurement last stopped, when the chain has drained. The accumulator therefore has no write-to-read bypass
   * - Table load and symbols in flight
     - A load writes only the inactive bank, and a symbol reads its entry once, so no symbol sees a partial entry
   * - Reads of ``STATUS`` around a commit
     - A read in the commit cycle's next input cycle or later sees the new bank and count
