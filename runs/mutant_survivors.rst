Mutant survivors of release 1.4's draw and of release 1.3
==========================================================

Sign-off's mutant draw was made again on the folded RTL (commit 9907600)
with ``signoff run signoff/NAME.toml --only mutants -j 4``. It falls on the
same places as release 1.2's draw, because the draw follows each
expression's text and the fold changed only ``final_sum`` and
``core_regs``:

======== ===================== ===================== =============== =======
level    caught, all           caught, control       survivors       time
======== ===================== ===================== =============== =======
subarray 29 of 30 (96.7%)      19 of 20 (95%)        5, 110          90 s
rx_core  30 of 30 (100%)       18 of 20 (90%)        107, 108        301 s
======== ===================== ===================== =============== =======

Release 1.3's ECO draw left mutants 20 and 23 in ``core_regs``, which this
draw does not pick. Mutant 108 was proved equal in release 1.2 (mutants_rx_core
run record). That leaves five to answer:

====== ======== ==================================================================
mutant draw     change
====== ======== ==================================================================
20     ECO, all ``core_regs.sv:130``, enable of ``u_cfg_gate`` stuck at 1
23     ECO, all ``core_regs.sv:137``, ``cfg_wdata[25]`` stuck at 1
5      subarray ``lane_input.sv:64``, bit 12 of the constant in
                ``block_phase != '1`` inverted, so the phase stops at 12,287
110    subarray ``eigen_tracker.sv:313``, ``control_pipe[44]`` stuck at 1, which is
                the valid bit of stage 3, so the multiplier takes operands in
                every cycle
107    rx_core  ``history_memory.sv:126``, bank test stuck at 1 in bank 3's write
                enable, partition 2
====== ======== ==================================================================

Cause
-----

None of the five changes a port in any run, and none can be made to by a
test. Mutant 20 loads the cfg bus registers in every cycle, but a partition
takes them only in the cycle after its ``cfg_sel`` rises, and ``cfg_sel``
rises only after a partition access, in whose cycle both designs load the
same words. Mutant 23 sets a bit that no partition reads, since a partition
takes bit 0 alone (STATUS). Mutant 5 stops the block phase at 12,287 where
the design holds it at 16,383. Outside the input stage the phase is read
only by the despreader's first-frame test (below 8), the tracker's pass start
(64) and write start (255 + 32W, at most 4,319), and LAST_WRITE, which takes
bits 12:0 at a write-back, when the phase is at most 4,335. Every one of
these gives the same result in both designs. Mutants 110 and 107 are
discussed under Open.

So no better test exists for them, and no bench was added. A mutant that no
port shows is answered by a proof instead.

Proofs
------

``tests/mutants/prove.sh NAME`` copies the RTL that a proof needs into
``build/mutants/NAME``, makes the mutant's edit (each text must match exactly
once), renames the mutated copy's modules and runs a harness in
``tests/mutants`` that drives both copies with the same inputs from a reset
and asserts equal ports in every cycle. The model checker (SymbiYosys with
ABC's property-directed reachability) proves the assertion for any length of
run. The equivalence checker had given no answer on mutants 5, 110 and 107
(mutants_subarray and mutants_rx_core run records), which is why the open
model checker takes this step. Clock gates are the kit's latch gate
(``tests/mutants/gate_cell_model.sv``), and ``scan_en`` is held at 0 as
sign-off holds it for mutants.

The harnesses are cut at boundaries where the rest of the design reads the
mutated module only through the compared signals:

- ``regs_proof`` holds ``core_regs`` and the register port
  (``subarray_regs``) of each of the four partitions. At the top the cfg bus
  reaches nothing else, so equal ports of this harness mean equal ports of
  ``rx_core``.
- ``phase_proof`` holds both input stages and the designed tracker on the
  designed phase, with window length, history state and read data free. It
  compares the input stage's other outputs and the four phase tests listed
  above. If these agree in every cycle, the rest of the partition sees the
  same values, so its ports agree.

``make survivor-proofs`` runs the three proofs and ``make survivor-probes``
runs two mutants that the ports do show, each of which must fail:

============== ======== ================================================= ========================
proof          mutant   result                                            time
============== ======== ================================================= ========================
cfg_gate       20       proved                                            23 s
cfg_wdata_25   23       proved                                            33 s
block_phase    5        proved                                            19 s, 32 s and 1,289 s in
                                                                          three runs of the same job
cfg_wdata_0    probe    fails: ``cfg_wdata[0]`` stuck at 1, the bit that  5 s
                        STATUS takes, step 11
block_phase_7  probe    fails: a phase stopped at 7 changes the first-     5 s
                        frame test, step 17
control_valid  110      no answer after 1,500 s, twice                    1,500 s
============== ======== ================================================= ========================

::

    SBY 22:46:09 [proof] summary: engine_0 (abc pdr) returned PASS
    SBY 22:46:09 [proof] DONE (PASS, rc=0)
    touch build/mutants/cfg_gate/proved
    ...
    SBY 23:08:17 [proof] summary:   failed assertion regs_proof._witness_.check_1147 at .../tests/mutants/regs_proof.sv:119.5-119.43 step 11
    SBY 23:08:17 [proof] DONE (FAIL, rc=2)
    ...
    survivor-probes: every probe's proof failed

The first version of ``regs_proof`` left ``scan_en`` free and failed on
mutant 20 at step 9: with ``scan_en`` high every gate is open, so a
partition's bus registers load the mutant's words in a cycle without an
access. That is the case that sign-off sets aside, a mutant that shows only
when a clock gate's test pin rises.

Every single-bit inversion of the constant of mutant 5 stops the phase at
8,191 or above (a second run with bit 13 inverted was also proved), which is
why the probe stops it at 7 instead. The three runs of ``block_phase`` are the
same job, and the search time of the model checker varies that much from run
to run. The make target allows 1,800 s a proof (``PROOF_SECONDS``).

Open
----

Mutant 110 stays a survivor. ``tracker_proof`` holds both trackers with free
inputs, and two environment conditions that the correlators give: the window
length does not change during a pass (it grows only at the start of a
written block, and a pass turns through at most 64 slots in 2,048 cycles
from phase 64), and it is not zero when history is written. The mutant's
extra loads of the pending projection q all come after the last
accumulation has taken its coefficient, and the next pass loads q from its
first projection before its first accumulation. The model checker ran for
1,500 s twice, with and without flattening first, and gave no answer; it
must relate the two copies' multiplier registers, which differ in idle
cycles. A temporal induction with the pipeline relations written out was
also tried and failed in its induction step on a run in which the clock
never rises, which the harness cannot yet exclude.

Mutant 107 stays a survivor. Bank 3 also takes lane 1's bank 1 word one
cycle before the row's own word, which at the top always follows, since the
timebase sends the beats in order and moves blocks by whole frames. At the
partition's pins ``pilot_beat`` is an input, so a proof on the partition
alone would be false, and a proof at the top was not attempted here.

Not checked
-----------

- The proofs read the RTL with the kit's clock gate as a latch model, and
  hold ``scan_en`` at 0. They were not run on netlists.
- The cut of ``regs_proof`` rests on the cfg bus fanout at the top, and that
  of ``phase_proof`` on the list of phase readers above. Both were read from
  the RTL, not checked by a tool.
- Sign-off's figures do not count these proofs: a survivor proved outside
  sign-off still counts as not caught, so the bars above are unchanged.

Release 1.4's final RTL
-----------------------

The tracker, correlator, combiner, alignment, code generator and timebase
changed for power after the draw above. Sign-off's draw on the final RTL
(release run 14, commit eee55f5) gives the same figures and falls on the
same places. The tracker mutant is now numbered 109 and stands at
``eigen_tracker.sv:317``:

======== ================== ================== ================================================
level    caught, all        caught, control    survivors
======== ================== ================== ================================================
subarray 29 of 30 (96.7%)   19 of 20 (95%)     5, 109 (``control_pipe[44]``, was 110)
rx_core  30 of 30 (100%)    18 of 20 (90%)     107, 108
======== ================== ================== ================================================

Every edit of ``prove.sh`` still matches exactly once on the final RTL, so
no harness had to change for the proofs of release 1.3's draw.
``make survivor-proofs survivor-probes`` passed in 31 s, with four jobs:

================ ======== ======================================== ======
proof            mutant   result                                   time
================ ======== ======================================== ======
cfg_gate         20       proved                                   26 s
cfg_wdata_25     23       proved                                   25 s
block_phase      5        proved                                   22 s
cfg_wdata_0      probe    fails at step 11                         3 s
block_phase_7    probe    fails at step 17                         4 s
================ ======== ======================================== ======

Mutant 108 was proved again on the final RTL by the equivalence checker on
the memory wrapper (``make mutant-proofs``, EQUIVALENT in 5 min 34 s). The
wrapper has not changed since release 1.2.

Mutant 107
~~~~~~~~~~

The proof is split at the partition's pilot inputs. The record above gave
the reason: the mutated bank 3 also takes lane 1's bank 1 word (element
4j + 1, row {slot, j}), and the design masks it only because the row's own
word (element 4j + 3) follows in the next cycle. That order comes from the
beat sequence, which the partition takes from the top. Three harnesses
check the design alone, without a mutant copy:

- ``bank_write_proof`` holds the partition's input stage, despreader,
  correlator and history memory. It assumes the pilot inputs as the top
  gives them (``beat_order.svh``): the beat holds at 0 only until the first
  block start after reset and advances by one in every cycle after it, a
  block starts only on beat 0, and no block starts in the 15 cycles after
  another. It asserts that every write that only the mutant's bank 3 takes
  is followed in the next cycle by a bank 3 write of the same row on lane 1.
- ``beat_order_proof`` holds the top's timebase and code generator with free
  inputs, and asserts the same three conditions on partition 2's pilot
  inputs.
- ``bank_read_proof`` adds the tracker, on free read data, and asserts that
  no read reaches bank 3's row in the one cycle in which the mutant's row
  differs.

If all three hold, the mutant's banks equal the design's whenever a bank is
read, so the ports agree. A reset between the two writes clears the second
one, and this case is argued rather than proved: after a reset the window is
empty, and a slot is written in full, in its block's first frame, before any
window reads it.

The first run of ``bank_write`` failed after 4,100 cycles, because the first
assumption allowed the beat to stay at 0 through a written block, so lane 1
wrote element 1 in every cycle and never element 3. At the top a block
starts only once the timebase runs, after which the beat advances, so the
assumption was narrowed to the first block start. Two probes must fail:
``write_order_reversed`` writes a frame's beats in reverse order, so bank
3's row word comes before the bank 1 word, and ``beat_skip`` advances the
timebase's beat by two.

``make survivor-proofs survivor-probes`` with the two new proofs and probes
passed in 8 min 1 s with four jobs:

==================== ======== ============================================ ======
proof                mutant   result                                       time
==================== ======== ============================================ ======
bank_write           107      proved                                       2 s
beat_order           107      proved                                       478 s
write_order_reversed probe    fails at step 8,205, the first written block 429 s
beat_skip            probe    fails at step 17                             0 s
bank_read            107      no answer in 1,800 s                         1,800 s
==================== ======== ============================================ ======

An earlier run of ``beat_order``, identical to this one, took 1,260 s, so the
limit of 1,800 s a proof leaves little room. Each step of these harnesses is
half a clock cycle, so the probe's counterexample lies past the first block
of 4,096 cycles.

Mutant 109
~~~~~~~~~~

``tracker_proof`` now states the relations between the two copies in one
assertion, together with the port comparison: all of the tracker's state
other than the multiplier and q equal, the mutant's stage valids a superset
of the design's (stages 1 to 3 equal), empty stages of the design carrying a
projection without first or last, the multiplier's stage registers equal
wherever the design's stage is valid, every chained product following its
predecessor by one cycle, and q different only where no coefficient takes
it. ``clock_toggles.v`` assumes that the clock changes in every solver step.
It was seen to work on a three-stage shift register, where the induction
failed without it and passed with it. The previous record's failed
induction step, on a run with a clock that never rises, is therefore
excluded.

============================== ========================================= =======
run                            result                                    time
============================== ========================================= =======
pdr, harness of the previous   no answer                                 1,500 s
record, on the final RTL
pdr, relations in one          no answer                                 1,800 s
assertion
induction, depth 24, z3        base case passed 24 steps (1,661 s), step 1,800 s
(``control_valid_induction``)  no answer
induction, depth 24, Yices     base case passed 24 steps (21 s), step    2,400 s
                               no answer
============================== ========================================= =======

The relations were not first run one by one, so it is not known whether one
of them fails, which a counterexample of the induction step would show. The
widest sum in the harness is 38 bits, below the width at which the installed
Yices is distrusted.

Open on the final RTL
~~~~~~~~~~~~~~~~~~~~~

- Mutant 109 has no answer. A next attempt would check each relation alone
  at a short depth, then cut the multiplier out of the induction by
  comparing its operand registers only.
- Mutant 107 is proved up to the read side. ``bank_read`` must relate the
  tracker's pass to the block phase across blocks that restart, which the
  checker did not find in 1,800 s. The partition's blocks are at least 293
  frames long at the top, which a further assumption could carry.
- ``beat_order`` checks partition 2 alone, the one that the mutant names.
  The other partitions differ only in their offset.

Both stay survivors in sign-off's figures, which count no outside proof.

Release 1.5
-----------

Release 1.5 changed the tracker's read index and the combiner's frame
restart (runs/speed_grade.rst). Sign-off's draws in release run 21 (commit
e5c6663) fall on the same survivors, numbered anew; both grades of a level
draw the same mutants:

======================= ================== ================== ================================================
configuration           caught, all        caught, control    survivors
======================= ================== ================== ================================================
subarray, subarray_160  29 of 30 (96.7%)   19 of 20 (95%)     5, 107 (``control_pipe[44]``, was 109)
rx_core, rx_core_160    30 of 30 (100%)    18 of 20 (90%)     109 (was 107), 110 (was 108, proved)
======================= ================== ================== ================================================

The first release run of release 1.5 (run 19) left one more survivor at the
160 MHz top, 3 (``subarray_regs.sv:52``, partition 3's STATUS write bit
stuck at 0). Only the register test writes a 1 to a partition's STATUS,
and at 6.25 ns that test ran only from an extra bench, which sign-off does
not run at a release; record run 18 had caught mutant 3 with it. The better
test is that register test counted at a release: the 160 MHz top's design
bench is now the fabric-phase copy with all twelve runs (commit 8fcd467,
doc/verification.rst), and runs 20 and 21 caught mutant 3 with
``test=registers``. Nothing in the design or the draw changed.
