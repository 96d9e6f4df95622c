Bench, coverage and mutants
===========================

The bench runs eight scenarios, each compared with the reference model in
every cycle on every output bit. All pass on the RTL at 4 candidates.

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

``signoff --only mutants,coverage`` (4 cores, 1,134 s) first left five
survivors. Two got better tests (a window whose reliability statistic lies
exactly on and just outside the bound, and a power-matching step in which each
low bit of every lane's y2 moves the new gain). The second run (1,128 s):

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Survived
     - Proved equivalent
   * - all modules (30)
     - 29
     - 1
     - 3
   * - control logic (20)
     - 18
     - 2
     - 1

Coverage: 99.56% of lines and 98.87% of branches.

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
