Surviving mutants and unreached coverage of the top
===================================================

The release run at commit 0951b95 left four of the top's mutants alive when
only ``rx_core_tb`` is counted, as a release counts it: 28 of 30 drawn over
all modules and 18 of 20 in control logic. Eight branches or lines of the RTL
were reached by no run. This record gives each mutant its test or proof and
each point its test or the reason that no input reaches it.

Cause
-----

Mutants 3 and 10 change only the tracker's results. ``rx_core_tb`` read the
weights back through the register port once a block and computed the
combined samples from what it read, so any weights the tracker produced were
accepted as long as they pointed along the pilot. The output check was exact
but held nothing against the tracker itself.

Mutant 3 is narrower than its line suggests. Synthesis unrolls the eight
radix-4 digits of the imaginary-by-imaginary product, and the drawn bit sits
in the partial product of digit 7 alone. It changes a product only when the
top three bits of ``b_imag`` are 011 or 100, so when ``|b_imag|`` is at least
24,576, and bit 3 of ``a_imag`` is 0. The vector, the history words and the
rotation stay below 2^14, so only the accumulation ``y += h * q`` can take
such a coefficient, and only when a projection reaches about 75% of its
largest value. The error is then 2^18 in a product of about 2^29, which moves
an 8-bit weight only when it lies near a rounding step.

Fix
---

``rx_core_tb`` now carries the tracker's arithmetic from the specification:
the correlator sums of every written block from the beats that it drove and
the chips that it predicted, the 64-slot history, the pass with its
normalizing shifts, the skips and the restart from the start vector. The
weights of every partition block are predicted, compared with the register
port each block, and used to check every frame of ``dm_data``. The first
version of the model matched the RTL in all eleven runs without a change.

A twelfth run, ``tracker``, drives every element at (+-127, +-127) with the
carrier a quarter turn ahead in odd blocks. The older blocks then project onto
v nearly purely imaginary, up to 30,976 in magnitude, which gives the
accumulation the coefficients that mutant 3 needs. Noise of +-1 varies the
weights from pass to pass. After 16 blocks one block carries no valid beat,
so the next pass finds a zero combined pilot and is skipped, and the tracker
restarts from the start vector. The stream is held off for 16,500 cycles after
reset first, so the partitions' block phase reaches its limit.

Mutants 107 and 108 change only when bank 3 of one partition is written. No
port can see either, because the extra writes put a word into a row that is
rewritten, or already holds that word, before anything reads it. They are
answered with the equivalence checker (``make mutant-proofs``, notes in
``tools/``), which
builds the mutant copy in ``build/mutants/`` at run time, gives both sides the
functional memory model of ``tests/mutants/sram_model.v`` instead of boxes,
and asks for sequential equivalence from reset with ``scan_en`` at 0, which
is how sign-off holds that input for mutants.

Mutants
-------

====== =========================================== ============================== =======================================
mutant change                                      answer                         result
====== =========================================== ============================== =======================================
3      ``complex_mac.sv:137``, partition 3,        ``tracker`` run, weights       caught: ``partition 3 block 11 element
       multiplicand bit 3 stuck at 1 in digit 7    against the model              0: weight (-107, -106), expected (-108,
       of the imaginary-by-imaginary product                                      -107)``. Caught with seeds 1 to 6,
                                                                                  first in blocks 4 to 11
10     ``despreader.sv:29``, partition 3, bit 1 of ``workload`` run, weights      caught: ``partition 3 block 2 element
       ``-sample_i`` inverted                      against the model              13: weight (-55, 63), expected (-54,
                                                                                  63)``; also ``strobes``, ``moves``,
                                                                                  ``beam``, ``beam_idle``, ``tracker``
107    ``history_memory.sv:126``, partition 2,     proof attempted, not obtained  not proved, still a survivor (below)
       bank test stuck at 1 in bank 3's write
       enable
108    ``history_memory.sv:126``, partition 0,     proof on ``history_memory``,   proved equivalent in 7 min
       ``write_pending[1]`` stuck at 1 in bank 3's which holds for every instance
       write enable
====== =========================================== ============================== =======================================

Mutant 108 holds for any inputs of the memory wrapper. The lane register of
lane 1 is loaded in the cycle before its word is written, and nothing but lane
1 writes bank 3, so whenever that register names bank 3 and no write is
pending, the row it names already holds its word. The mutant's extra writes
rewrite that word, and a read of the row in the same cycle returns it either
way. The checker found that relation itself and proved the two equal from
reset, with registers matched freely and the clock gates' test enable held at
0. Its verdict lines are kept in the tool notes (``tools/logs/``).

Mutant 107 also writes lane 1's bank 1 word into bank 3 at the same row. At
the top the timebase sends the beats in order, so the bank 3 word of that row
follows in the next cycle, in the first frame of a block, while the tracker
reads history only from phase 64. A core reset between the two writes leaves
the wrong word behind, but the reset also empties the window, and that slot
is rewritten before it is read again. The claim therefore needs the top's
timeline. On the memory wrapper alone it is false, and the checker reports a
difference on ``read_data`` (exit 1), which is also the proof script seen to
fail. On the whole partition, with its four memories as state (about 37,000
registers a side), the search for a relation used up its budget after
2,012 s and gave no answer (exit 2). A second attempt that let the registers
without a reset, the memory rows among them, power up in whatever state
serves gave no answer after 1,137 s either.

The partition's own ports do not fix the beat order either: ``pilot_beat`` is
an input there, so the claim may not even hold at that level, and a
counterexample would need a written block of 4,096 cycles first. A proof at
the top's level, with four partitions and 16 memories as state, was not tried.

Coverage
--------

=========================== ======================================= ============================================
point                       branch or line                          test or reason
=========================== ======================================= ============================================
``timebase.sv:216``         move decided two cycles before a        ``moves``: one-frame errors strobed five,
                            reference block start                   four, three and two cycles before a block
                                                                    start; the moved block, MOVES, LAST_DIFF and
                                                                    the output are checked each time
``ahb_slave.sv:74`` to 76   DATA state seeing the core reset        ``reset_transfer``: a 40 ns core reset falling
                                                                    0.5 to 14.25 ns after a fabric edge, two
                                                                    edges before the address phase of a write;
                                                                    every write must end with ERROR
``reset_sync.sv:20``        ``scan_mode`` = 1                       ``resets``: in scan mode a write in the first
                                                                    fabric cycle after a fabric reset takes
                                                                    effect, and after a core reset the lock takes
                                                                    the fe0_first of the edge at which the port
                                                                    rises
``eigen_tracker.sv:234``    skip when the combined pilot z is zero  ``tracker``: the empty block
``lane_input.sv:64``        block phase held at 16,383              ``tracker``: 16,500 cycles without a stream
``eigen_tracker.sv:153``,   saturation of ``q = sat_16(s >>> 18)``  unreachable. ``s >>> 18`` leaves the 16-bit
``eigen_tracker.sv:156``                                            range only at ``s = 2^33``, which needs all
                                                                    32 parts of the history at -16,384 and of v
                                                                    at -16,384. A history part of -16,384 needs
                                                                    a correlator sum below -65,532, but a chip of
                                                                    -1 gives at least -127 and 240 of the 512
                                                                    chips are -1, so no part falls below -16,324
``eigen_tracker.sv:255``    skip when the rotated vector u is zero  unreachable: ``u = v' * zq`` with both
                                                                    nonzero, since z = 0 and y = 0 skip earlier
``eigen_tracker.sv:272``,   default of the state case               unreachable: unused state codes
``eigen_tracker.sv:273``
=========================== ======================================= ============================================

Each new test was seen to fail once on a changed copy of the RTL, built
outside the repository: with ``timebase.sv:216`` always choosing 2 the
``moves`` run reports ``MOVES: expected 8, seen 9``; with the DATA state
returning OKAY on the core reset ``reset_transfer`` reports ``write after a
core reset 19.50 ns before its address phase: no ERROR response``; with the
``scan_mode`` pin tied to 0 in the bench's instance ``resets`` reports
``CONTROL written in the first fabric cycle after a fabric reset in scan mode
(0x004): expected 0x00000003, seen 0x00000006`` and a missing ``dm_valid``.
The skip at ``eigen_tracker.sv:234`` and the held block phase have no effect
of their own at the ports: a combined pilot of zero makes a rotated vector of
zero, which line 255 would skip as well, and no logic reads a phase above
4,094.

Results
-------

``signoff run signoff/rx_core.toml --only lock,design,bench,coverage,mutants
-j 3`` at commit f032c0e, 7 min 49 s. A release run refuses ``--only``, so
the figures below are those that the command gives for ``rx_core_tb``
alone, which is what binds at a release. The draw is the same as in the
release run.

=============================== ============================ ============================
figure                          release run, commit 0951b95  commit f032c0e
=============================== ============================ ============================
mutants caught, all             28 of 30 (93.3%)             30 of 30 (100%)
mutants caught, control         18 of 20 (90%)               18 of 20 (90%)
survivors                       3, 10, 107, 108              107, 108 (108 proved)
line coverage                   99.4%                        99.8% (843 of 845)
branch coverage                 97.3%                        98.6% (360 of 365)
bench runs                      11                           12
RTL time of all runs            about 17 s                   17.6 s
=============================== ============================ ============================

::

    PASS  bench        16 of 16 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 105 s
            note: lines: 99.8% by the design's own bench alone, which is what binds at a release
            note: branches: 98.6% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 468 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The new and changed runs take 2.1 s (``tracker``), 3.1 s (``moves``),
0.3 s (``resets``) and 0.3 s (``reset_transfer``) in sign-off's Verilator.
All twelve runs also pass in the four-state simulator.

Not checked
-----------

- Mutant 107 stays a survivor without a proof.
- The gate-level runs of the new bench on the synthesized and routed
  netlists were not made here; they belong to the next whole sign-off run.
- The proof of mutant 108 rests on the functional memory model, in which a
  read of the row being written returns the old word. The macro's own
  behaviour in that case was not checked, and in the design no read meets
  a write, since reads and writes use disjoint phases of every block.
