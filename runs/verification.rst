Bench, coverage and mutants
===========================

The block's bench runs eight scenarios, each compared with the reference model
in every cycle on every output bit. All pass on the RTL at 4 candidates.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Covers
   * - workload
     - 13,662
     - throughput (16 symbols per cycle), three commits, two with estimator loads
   * - config
     - 1,540
     - every register, staged writes, ignored opcodes, APPLY edges (R10, c3)
   * - reset
     - 8,746
     - 2-cycle resets from random traffic, access at E+1, a reset with no traffic (R1, R2)
   * - sof
     - 10,444
     - early, late and back-to-back sym_sof (R3, c2)
   * - weights
     - 6,680
     - unclamped weight 0, missing class, zero and negative variance (R4, R5, c4)
   * - zero
     - 6,552
     - all-zero window, gain at 4095, gain 0 (R5)
   * - gain
     - 19,513
     - gain step, 0.75 start, windows on the reliability bounds (R7, c1)
   * - apply
     - 8,440
     - symbol then overhead, scale change, late load (R8, R11, R12)

The tile's signoff run also runs a bench of the tile alone (``sdm_tile_tb``)
as an extra bench, because some of the tile's faults show at its own pins and
never at the block's. It drives random traffic with the pipeline offsets of
the Implementation plan, section Tile, in three runs of 4,000 cycles (tiles
15, 8 and 0, seeds 1 to 3), and checks these rules of the plan and the
Datapath document:

.. list-table::
   :header-rows: 1

   * - Rule
     - Checked
   * - A symbol that is not measured adds nothing to the partial sums
     - ``ps_out`` in n + 26 - t equals ``ps_in`` of the cycle before, for every
       symbol n that is invalid or not measured
   * - A cycle without a symbol gives zero outputs
     - ``dec_data`` in n + 7 and ``llr_data`` in n + 13 are zero
   * - Both banks hold the reset values after a reset, and the same words
       once both were loaded with them
     - a symbol repeated in the next cycle through bank 1 gives the same
       decisions and LLRs; pairs follow a reset with load words on the pins
       and loads of the same entries and scale words (any low address bits)
       into both banks
   * - A load word is in the tile's load register one cycle later
     - ``ld_out_*`` against ``ld_in_*`` of the cycle before

Each run counts the checks it made and fails if one kind never ran. The
tile 15 run made 2,150 chain, 753 idle-output, 2,560 bank and 3,993 load
checks. ``make tile-bench`` runs it outside signoff, and CI calls it.
Each of the five faults that it catches below, planted by hand in a copy of
the RTL, fails all three runs.

Coverage and mutants
--------------------

Each level's figures come from its own signoff run, which draws its mutants
over its own modules.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Lines
     - Branches
     - All modules (30)
     - Control logic (20)
   * - ``sdm_tile``, rebuild (commit 642031f), with the tile bench
     - 99.12% (225 of 227)
     - 98.25% (56 of 57)
     - 29 caught, 1 survived, 3 proved equivalent
     - 20 caught
   * - ``sdm_tile``, clean run (commit 9ec930f), block bench alone
     - 99.12% (225 of 227)
     - 98.25% (56 of 57)
     - 28 caught, 2 survived, 3 proved equivalent
     - 16 caught, 4 survived
   * - ``sinopia_sdm``, clean run (commit d8b6b67)
     - 99.56% (900 of 904)
     - 98.87% (351 of 355)
     - 29 caught, 1 survived, 3 proved equivalent
     - 18 caught, 2 survived, 1 proved equivalent

The bars are 90% of lines and branches, 26 of 30 and 14 of 20. Signoff
counts an extra bench in these checks except at a release, where the tile
stands at its figures by the block's bench alone (the clean run's row; the
rebuild's run gives the same: 93.3% and 80%, lines 99.1%, branches 98.2%).
The tile's run took 2,538 s for mutants and 1,624 s for coverage at 4 jobs,
beside the top's detailed route (run record "Rebuild from an empty build
folder").

The lines and branch not covered in the tile are the lower clamp of the amplitude error
(``a < -2047``). It cannot be reached: a value y in the decision region of
level m has y m >= 16 m^2 - 16 |m|, so a' >= -16 (|m_I| + |m_Q|) >= -224.

The top's first mutant run (4 cores, 1,134 s) left five survivors. Two got
better tests (a window whose reliability statistic lies exactly on and just
outside the bound, and a power-matching step in which each low bit of every
lane's y2 moves the new gain).

Tile survivors of the block's bench
-----------------------------------

The tile's mutants replace the ``sdm_tile`` module, so every one of the 16
tiles carries the fault in the block's bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Result
   * - 26
     - bit 11 of the d2 sum register inverted (bit 0 of the Y sum)
     - caught by the tile bench, run ``tile=15,seed=1``
   * - 31
     - bit 20 of the label-0 minimum of LLR bit 2, dimension YQ, stuck at 0
     - no input reaches it, argued below
   * - 91
     - the own-term register no longer cleared after the last measured symbol
     - caught by the tile bench, run ``tile=15,seed=1``
   * - 96
     - bank 1 written in every cycle in which its address is held
     - caught by the tile bench, run ``tile=15,seed=1``
   * - 102, 108
     - a scale word with address bits 2:0 of 2 or 3 also written into bank 1's
       entry 2 or 3
     - caught by the tile bench, run ``tile=15,seed=1``

At the block's ports none of these shows, which is why the block's bench
left them:

- 26: every level value is odd, so each tile's d2 term is even. With the fault
  in every tile, tile 15 (whose ``ps_in`` is zero) hands on an odd sum, tile
  14 adds an even term and flips the bit back to the exact sum, and so on, so
  tile 0, the sixteenth, gives the control section the exact sum.
- 91: the control section takes a chain word only when its delay-line tag
  (valid and measured) is set, and then every tile's own-term register holds
  the terms of that symbol. A term left standing only reaches words that are
  not taken.
- 96, 102, 108: outside a load the tile's load register holds either the last
  word written, which rewrites the same value, or a word taken in during a
  reset. After a reset bank 0 is active, and bank 1 becomes active only at a
  commit after a complete load of all nine words into it. The loader sends
  the scale word with address bits 2:0 at zero.

Mutant 31 changes no output of the tile or of the block. LLR bit 2 exists
only for 64QAM, and its minima are used only when the window of 4 candidates
holds levels with both values of label bit 2, which needs a window base b of
1 to 3 and so a sliced index k of 2 to 4 (y from -64 to 31). The nearest
candidate of each label then lies within 80 of y, so each minimum is at most
80^2 x 63 = 403,200, below 2^19, and bits 19 to 24 are always zero. The
reference model's metric over every gain and input code at weight 63 gives
the same largest minimum, 403,200 (gain 505, x = -128). Signoff's prover did
not decide it, so it stays a survivor.

Survivors of the top
--------------------

The three survivors were analysed against the specification, and no input
can make them change an output, but signoff's prover did not decide them, so
they stay listed as survivors:

- an inverted clock on tile 5's bank-1 LLR scale register: at zero delay it
  only captures half a cycle early, and a load reaches that register at least
  17 cycles after the last symbol that read the bank;
- tile 0's error delay stage 8 enable stuck at 1: tile 0 takes only the last
  tap, and stage 9 loads only in the cycle after stage 8 took a valid word;
- the estimator's ``reliable`` flag recomputed in every state: its inputs do
  not change between the bound computation and its two readers.
