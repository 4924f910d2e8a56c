Partition mutants and unreached coverage
========================================

The release run left three partition mutants alive (5, 105 and 110) and
seven coverage points that no run reached. The partition testbench learned
each block's weights through the register port and only checked their
direction, so a tracker that computed a slightly different vector, still
along the pilot, passed. No run drove a block in which one element or the
whole stream was silent, a block longer than 16,384 cycles, or samples at
full scale.

Fix
---

``subarray_tb`` now carries a model of the correlators and the tracker,
written from the specification (Eigen-beam tracker): the 20-bit sum of every
element over each written block, scaled by 4 into the 64-slot window, and
the pass with its projection, saturation, normalization, combined pilot,
rotation, skip rules and weights. The weights of every block are predicted,
read through the register port and compared bit for bit, and every partial
sum is checked against the predicted weights. The existing runs pass
unchanged with the stronger check. Two runs were added:

- ``tracker``: pilot with noise for 12 blocks. Block 3 has element 0 silent,
  block 5 has ``fe_valid`` low throughout, and block 7 lasts 16,896 cycles.
  The run checks 9 passes and one skipped update against the model, the
  counters of every block (twice in the long block, the second time at
  phase 16,696), and the direction of the final weights.
- ``saturate``: every sample at -128 and ``pilot_chip`` held at 0, so every
  history word is -16,384. The first pass leaves v at -16,384 on both parts
  of every element, and the second projects exactly 2^33, so q saturates to
  32,767. The run fails if the model saw no saturation.

Both runs pass in Verilator and in the simulator. Sign-off's Verilator runs
took 0.14 s (``tracker``, 54,837 cycles) and 0.04 s (``saturate``, 13,365
cycles).

Mutants
-------

The sign-off command, ``--only lock,design,bench,coverage,mutants`` (a
release run refuses ``--only``), drew the same mutants as the release run.
The partition has no other testbench, so the count is that of a release run.

====== ======= ============================================== =====================================================
number draw    change                                         answer and result
====== ======= ============================================== =====================================================
5      all     ``lane_input.sv:64``, bit 12 of the constant   no port sequence shows it; equivalence proof
               in ``block_phase != '1`` inverted              undecided (below)
105    control ``eigen_tracker.sv:491``, ``scale_step``       caught by ``tracker``: after the block with element
               inverted in ``scale_step && magnitude_zero``   0 silent, y_0 is zero after the newest slot, v is
                                                              restarted in the middle of the pass, and the weights
                                                              of block 5 differ from the model in 11 of 16 elements
110    control ``eigen_tracker.sv:313``, valid bit of         no port sequence shows it; equivalence proof
               ``control_pipe[3]`` stuck at 1                 undecided (below)
====== ======= ============================================== =====================================================

Mutant 5 stops the block phase at 12,287 instead of 16,383. The phase is
read by comparisons with 8, 64, 4,094 and ``255 + 32*W`` (at most 4,319 for
any 7-bit W), which give the same result for every value from 12,287 on, and
by LAST_WRITE, which takes bits 12:0 of the phase only at the last write-back
cycle. That cycle comes 15 cycles after the phase equals ``255 + 32*W``, or
after a block start, so the phase is then below 4,335 in both designs.

Mutant 110 makes the multiplier take its operands in every cycle. Idle
cycles are issued as projections of element 0, except the turn after the
last slot, NORMALIZE and WRITE_BACK, which reach element 15 and load the
pending projection q. Each of these loads comes after the coefficient of the
last accumulation has been taken, and the next pass loads q from its first
projection before its first accumulation. The accumulators, the magnitude
and the pass's control use only results of issued operations.

``tools/mutant_proof_partition.sh NUMBER`` copies the RTL outside the repository,
makes the mutant's edit, synthesizes both designs and runs the equivalence
checker from reset with registers matched freely:

====== ======================================= =========== ==========================================
number edit                                    time        result
====== ======================================= =========== ==========================================
110    ``control_pipe[4].valid <= 1'b1``       10 min      no answer (exit 2): synthesis drops the
                                                           mutant's unread valid bits of stages 1 to
                                                           3, the operand, product and result
                                                           registers differ in idle cycles, and no
                                                           relation was found in 583 s of search
5      ``block_phase != 14'h2FFF``             10 min      no answer (exit 2): the 14 phase registers
                                                           pair by name and differ, and no relation
                                                           was found in 604 s of search
101    ``started <= 1'b1 || ...``, a mutant    6 s         difference at ``cfg_rdata[0]`` (exit 1),
       the benches catch                                   as expected
====== ======================================= =========== ==========================================

A proof that does not end counts as failed, so mutants 5 and 110 stay
survivors. Both pass every run of the bench in Verilator as expected.

Coverage
--------

===================================== ==================================================================
point                                 test or reason
===================================== ==================================================================
``eigen_tracker.sv:153`` and ``:156`` ``saturate``. Only positive saturation exists: a history word lies
``cond_else``, q saturated to 32,767  in [-16,384, 16,384] and v in [-16,384, 16,383], so s >= -2^33
                                      and s >>> 18 >= -32,768. s reaches 2^33 only with every word and
                                      every vector part at -16,384
``eigen_tracker.sv:156``,             cannot be reached, by the bounds above
``cond_then``, q at -32,768
``eigen_tracker.sv:234``, zero        ``tracker``: the silent block 5 is the newest slot of the pass in
combined pilot                        block 6, y is nonzero from the older slots and z is 0, so the
                                      update is skipped, UPDATES holds, the active weights stay and the
                                      pass in block 7 starts from the start vector
``eigen_tracker.sv:255``, zero u      cannot be reached: v' has a part of magnitude 8,192 or more and zq
                                      is nonzero, so some part of u = v' zq is at least 8,192 in
                                      magnitude, and u is kept at full width
``eigen_tracker.sv:272``, default     cannot be reached: 14 states in a 4-bit register, and codes 14
of the state case                     and 15 are never assigned
``lane_input.sv:64``, block phase     ``tracker``: block 7 holds the phase at 16,383 for 513 cycles; it is
held at 16,383                        dropped and the next block makes no pass
===================================== ==================================================================

With the new runs the sign-off coverage report lists only the three points
that cannot be reached (``uncovered.txt``):

::

    rtl/eigen_tracker.sv:156  eigen_tracker  cond_then  return scaled[19] ? 16'h8000 : 16'h7fff;
    rtl/eigen_tracker.sv:255  eigen_tracker  cond_then  state <= magnitude_zero ? IDLE : WRITE_WAIT;
    rtl/eigen_tracker.sv:272  eigen_tracker  case       default: begin

Results
-------

Before is the release run, after is the run of this change (commit 0041fa6,
sign-off's lock, design, bench, coverage and mutants checks, 126 s for the
mutants and 2 min 6 s in all on 3 jobs).

=============================== ============= =============
figure                          before        after
=============================== ============= =============
mutants caught, all             29 of 30      29 of 30
mutants caught, control         18 of 20      19 of 20
survivors                       5, 105, 110   5, 110
coverage points not reached     7             3
line / branch coverage          99.6% / 97.0% 99.6% / 98.7%
runs of ``subarray_tb``         3             5
=============================== ============= =============

Sign-off's gatesim check, run alone on the synthesized and routed netlists
of the release build, passed all five runs from its four start states in
79 s.

A second proof of mutant 110 with a budget of one hour and 3,300 s for the
search also ended without an answer after 51 min, for the same reason. Open:
mutants 5 and 110 need a proof that can hold a relation between registers
over time (the phase above 12,287, the multiplier's registers in idle
cycles), which the equivalence checker did not find.
