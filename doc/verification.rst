Verification plan
=================

The core is verified at its ports by two self-checking testbenches, written
from the specification and the interface description rather than from the
RTL. ``rx_core_tb`` drives the four front-end streams, the demodulator strobe
and the AHB-Lite port of ``rx_core``. ``subarray_tb`` drives one partition
through its own pins, as the top would. Both run in Verilator
(``--binary --timing``) from the project root, one run per ``+test=NAME``,
with ``+period_ns`` setting the core clock. The fabric clock is 10 ns. A run
passes when its last line is ``BENCH PASS``. Neither bench looks inside the
design.

Reference behaviour
-------------------

The benches carry their own model of what the specification says is visible
at the ports:

- the frame timeline from the lock (Timeline), the reference block starts,
  the partition block starts under the alignment offsets, and the pilot code
  of every partition block;
- the strobe rules (Demodulator strobe): the difference, its rounding, the
  block that is moved, its length, and the window in which later strobes are
  ignored;
- per partition, the blocks written and dropped, the blocks in which the
  tracker runs, and the weight updates with their write phase
  ``256 + 32*W + 15``;
- the combined sample of every frame,
  ``sat_16((sum_p ps_p(F - d_p)) >>> out_shift)``, recomputed from the beats
  that were driven and the weights in force. Weights are known at reset
  (``w_0 = 127``), carried over when a block makes no write-back, and
  otherwise read through the register port once a block.

Every ``dm_valid`` is checked for its cycle (8 cycles after the frame's last
beat), every other cycle for ``dm_valid`` low and ``dm_data`` unchanged.
Counters are read away from block starts and compared with the model.

The tracker's arithmetic is not modelled bit for bit in the benches. After
convergence the read weights are compared with the conjugate of the pilot's
steering vector (normalized match of at least 0.98) and the combined pilot of
each partition must be real and positive within 10 degrees. The trace tests
against the reference model cover the bit-exact values, for the top in
``rx_trace_tb`` and for one partition in the ``trace`` run of
``subarray_tb``.

rx_core runs
------------

=============== ============================================================== ====================
run             checks                                                         findings
=============== ============================================================== ====================
workload        pilot and noise on all four streams for 5 blocks, weights read DR-1, DR-8
                every block, every frame against the model, counters; prints
                ``FIGURE combined_msps`` and ``FIGURE latency_cycles``
latency         impulses per partition with alignment settings {0,0,0,0},      DR-8, DR-9
                {1,2,3,4}, {7,7,7,7} and {2,3,2,5}; 1,024 frames each against
                the model with reset weights, latency of every frame
resets          each reset alone in traffic, an access in the first fabric     DR-5
                cycle after each reset ends (synchronizer release), resets of
                40 ns alone and together, ERROR while the core is in reset, fe
                and strobe ignored in reset, relock and output after release;
                ahb_hrdata 0 from a fabric reset until the first transfer; a
                write whose address phase falls on the second fabric edge
                after the port rises has no effect; a core reset with the
                streams stopped, then ALIGN 0x0700 in force from the relock
                and the output from its first frame
reset_transfer  a 40 ns core reset in every core cycle of a write and of a     DR-5, second review
                read, at four phase offsets: ERROR or OKAY before the reset,   case 5
                never OKAY later, read data correct, registers back at reset;
                a 40 ns fabric reset in every cycle of an ALIGN write: old or
                new value only, no other register written
random_start    random inputs with the resets high, then both resets at 40 ns: DR-5
                reset values, quiet dm port, one block of output
timeline        on fe1: fe_first two beats early, a dropped beat, a pause of   DR-2
                one cycle at beat 3 of frame 1000; status bits and output
                against the model; all again after a core reset alone
strobes         70 blocks with code phase 0 and 1 against the true phase:      DR-3
                every block written and updated, LAST_DIFF, no move
moves           moves of 25 frames, of one frame and one cycle (residual one   DR-3
                cycle), one error strobed twice a block apart (one move), -200
                frames (shortened), -250 frames (lengthened to 6,192 cycles),
                +400 frames; ALIGN changed at block phase 4,080 and at phase
                3; counters, LAST_DIFF and output every block
beam            pilot from block 0 with partitions 1 and 3 at opposite carrier DR-1, second review
                phase: weights and coherent sum (4 times one partition);       cases 1 and 3
                element phases exactly 0, 90, 180, 270 degrees: matched
                weights and coherent sum
beam_idle       fe_valid low for 70 blocks (no update, reset weights), then    DR-1
                the pilot: weights converge
registers       register map, reset values, masks, read-only words, unused     DR-7
                words read 0, HSIZE other than word gives ERROR, IDLE and BUSY
                ignored, partition words, STATUS write-1-to-clear with the
                hardware set winning in every partition, out_shift on the
                output
=============== ============================================================== ====================

subarray runs
-------------

======== ======================================================================
run      checks
======== ======================================================================
workload pilot and noise for 6 blocks: ps_valid in the fifth cycle after each
         frame's last beat and never otherwise, ps_data against the model,
         WRITTEN, UPDATES, LAST_WRITE, weights against the pilot
blocks   blocks of 4,096, 4,104 and 3,896 cycles (written, dropped), 3% of
         beats with fe_valid low, cfg read data from the second cycle after
         cfg_sel, no fe_first check before the first block start, STATUS
         write-1-to-clear, reset values and read-only words, a reset in
         mid-block
trace    two epochs from a reset against the reference model (see Trace test):
         84 blocks, a skipped pass and the restart from the start vector in
         each, eleven blocks of faint pilot, a dropped block of 4,160 cycles,
         fe_valid low in block 0 and in one beat of 32, 80 blocks in epoch 1
         so the window wraps; ps_data of every frame and words 0 to 12 of
         every block compared bit for bit
======== ======================================================================

Run times
---------

Measured on the RTL with the functional SRAM model, one thread each, on a
loaded machine.

============== ======= =======
rx_core run    cycles  seconds
============== ======= =======
workload       21,807  0.8
latency        33,234  0.8
resets         15,553  0.4
reset_transfer 16,112  0.5
random_start   9,311   0.2
timeline       16,622  0.5
strobes        285,333 6.9
moves          111,349 2.9
beam           28,373  0.7
beam_idle      302,210 7.8
registers      8,538   0.4
============== ======= =======

The eleven runs take about 22 seconds together, and ``rx_trace_tb`` another
6 seconds.

============== ======= =======
subarray run   cycles  seconds
============== ======= =======
workload       17,461  0.1
blocks         31,175  0.1
trace          341,020 1.3
============== ======= =======

Not covered
-----------

- Bit-exact tracker values in the benches of the top. Its runs check the
  weights for direction and rotation only, and the two trace tests stand for
  the rest (DR-6, DR-7).
- ALIGN written in the very cycle of a reference block start. The bench
  keeps its writes clear of block starts because the bridge latency is not
  fixed at the ports.
- Whether an ALIGN change counts in MOVES, and when STATUS bit 1 clears.
  Neither is stated, so only STATUS bit 1 set after a strobe is checked.
- Scan mode, the pin channels and budgets (DR-4, DR-11), LANES other than 2
  (DR-10) and the netlists. Gate-level runs repeat these benches under the
  sign-off command.

Open items
----------

Runs that fail on the current RTL stay in the set and are listed in
``tb/pending``.
