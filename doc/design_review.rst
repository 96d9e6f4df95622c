Design review
=============

The implementation plan was reviewed before design work, from the
requirements and the plan alone, by working concrete cases through it. Each
row is a case that failed, with the change made to the plan or the
specification, or the reason for none, and the test or run that covers it. Rows R1 to R15 come from that review. Rows c1 to c4 were found when the
revised estimator and configuration scheme were reviewed in the same way.

Bench runs are named by their test name, and flow checks by what they
measure.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reset held with no traffic: registers behind clock gates (tables,
       configuration, divider) see no edge, so their synchronous reset never
       acts and every output stays unknown
     - serious
     - Every clock gate's enable is ORed with the local reset
     - bench run ``reset``
   * - R2
     - The control section cleared its valid delay lines a cycle before the
       tiles cleared their data, so one cycle had nonzero data with valid low
     - moderate
     - The control's output valid registers take a reset delayed to the
       tiles' depth. The first accepted cycle is specified (Interface,
       section Resets)
     - bench run ``reset``
   * - R3
     - A ``sym_sof`` at slot 40 of the first pass adds slots 40 to 63 onto the
       previous window's sums. A late one writes slots 0 to 5 twice without
       adding. Two a cycle apart read slot 0 while its update is being
       written
     - serious
     - First-visit mask per window, and a misaligned ``sym_sof`` restarts
       the window without an update once the chain has drained. Words of one
       slot are then at least 64 cycles apart, so the read-modify-write needs
       no bypass
     - bench run ``sof``
   * - R4
     - 64QAM with weights (13, 5, 2, 0) and a symbol on level 3: levels 3 and
       7 both score 0, so two of the three LLRs of a noiseless symbol are 0
     - serious
     - Computed weights are clamped to 1 to 63
     - bench run ``weights``
   * - R5
     - All-zero input for a window: the QPSK gain divisor is 0, and the 16QAM
       gain grows 1.25 times a window and wraps past Q2.10 in the seventh
     - moderate
     - The gain saturates to the Q2.10 range. A class with no symbols or a
       divisor of zero or less keeps its entry
     - bench runs ``weights`` and ``zero``
   * - R6
     - A rotation moves a point along the other dimension, so at (7, 1) the I
       error grows with 1 and the Q error with 49, while the weights follow
       each dimension's own level. The estimator also took the tangential
       energy as the per-level term
     - serious
     - None to the structure, because the requirements fix one weight per
       candidate level. The estimator fits v(m) = noise + m\ :sup:`2` kappa
       from the amplitude and phase energies, and the model's limit is
       stated (Datapath, section Estimation)
     - ``model/test_estimator.py``
   * - R7
     - Estimation takes about 2,300 cycles, so half of a 4,096-cycle window
       is measured under the old gain. After a 20% correction the next gain
       overshoots by 12.6% and the variance reads 4.7 times high
     - moderate
     - ``ctl_acc`` is low from a window's end to the commit, and variances
       are scaled by the square of the gain change
     - bench run ``gain``, ``model/test_estimator.py``
   * - R8
     - A symbol followed by an overhead cycle: the gated decision and LLR
       registers keep the old values while their valid is low
     - moderate
     - The decision and LLR registers are not gated and load zero when
       invalid
     - bench run ``apply``
   * - R9
     - The decision port's 329 ps, less 28 ps of uncertainty, about 50 ps of
       OCV and about 190 ps of data path, leave about 60 ps for a late
       decision register
     - moderate
     - The budget is derived in the plan. Decision registers have no logic
       after them and sit within 30 ps of the mean clock arrival
     - placed and flat timing of ``dec_*``
   * - R10
     - A configuration read of an SRAM slot waits about 22 cycles for the
       read port, past the fixed response cycle at 13
     - moderate
     - Reads return registers only. The SRAMs are not readable
     - bench run ``config``
   * - R11
     - The LLR scale has no place in the table banks. Sent down the load
       chain on its own, it reaches tile 0 15 cycles before tile 15
     - moderate
     - Each bank holds a 4-bit scale, loaded with the entries and switched by
       the bank bit
     - bench run ``apply``
   * - R12
     - The last load word leaves at slot 55 and the commit follows at the next
       slot 0, 9 cycles later, before tiles 11 to 15 hold it
     - moderate
     - The commit comes at a fixed distance after the window's end or the
       ``APPLY``, far beyond the load chain's depth
     - bench run ``apply``
   * - R13
     - Every tile pin is about 874 um from the clock port. At about 0.3 ps/um
       the top takes 330 to 370 ps, and with a 200 to 260 ps tile tree the
       insertion delay reaches 530 to 630 ps against 595 ps
     - serious
     - At most 360 ps to a tile pin and 220 ps inside a tile. The trunk is
       timed at floorplan
     - trunk estimate at floorplan, insertion-delay script on the routed top
   * - R14
     - The control's clock delayed by cells near the port to match the tiles
       at SS arrives about 60 ps early at FF, since cells speed up 1.8 times
       and wire 1.3 times. Skew exceeds 100 ps, and the paths into tile 0
       need about 100 ps of hold delay
     - serious
     - The control's clock is a branch from the same root with matched wire
       and repeaters. Skew is split 70 ps inside a tile and 30 ps between
       the tile pins and the control
     - trunk estimate at floorplan, insertion-delay script on the routed top
   * - R15
     - With the strips beside it, the control section has 100 x 35 um, and
       its cells and two SRAMs start near 70% before hold buffers
     - minor
     - The control section spans the block's full width at about 42 um
     - floorplan check script
   * - c1
     - The gain estimator locks at about 0.73 of the 64QAM size, where levels
       5 and 7 slice one level low and the decision-directed step stalls
     - serious
     - Reliability test on the decisions, with a power-matching step when it
       fails (Datapath, section Estimation)
     - bench run ``gain``
   * - c2
     - Errors of symbols from before a misaligned ``sym_sof``, still in the
       partial-sum chain, enter the restarted window
     - moderate
     - The ``sym_sof`` cancels the window, and measurement restarts at the
       first slot 0 at least 64 cycles later
     - bench run ``sof``
   * - c3
     - A pattern or table write during a window changes the classes or gains
       that the window is measured under, and corrupts the next estimate
     - moderate
     - Writes are staged and take effect at an ``APPLY`` commit, which
       restarts the window
     - bench runs ``config`` and ``apply``
   * - c4
     - A variance of zero had two results, and a negative one none
     - minor
     - Kappa is clamped at zero, v = 0 gives a weight of 63, and an entry is
       kept only for N = 0 or a gain divisor of zero or less
     - bench run ``weights``
