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

The tracker's arithmetic is not modelled bit for bit. After convergence the
read weights are compared with the conjugate of the pilot's steering vector
(normalized match of at least 0.98) and the combined pilot of each partition
must be real and positive within 10 degrees. The trace test against the
reference model covers the bit-exact values.

rx_core runs
------------

=============== ============================================================ ==============
run             checks                                                       findings
=============== ============================================================ ==============
workload        pilot and noise on all four streams for 5 blocks, weights    DR-1, DR-8
                read every block, every frame against the model, counters;
                prints ``FIGURE combined_msps`` and ``FIGURE latency_cycles``
latency         impulses per partition with alignment settings {0,0,0,0},    DR-8, DR-9
                {1,2,3,4}, {7,7,7,7} and {2,3,2,5}; 1,024 frames each against
                the model with reset weights, latency of every frame
resets          each reset alone in traffic, an access in the first fabric   DR-5
                cycle after each reset ends (synchronizer release), resets of 40 ns alone and together,
                ERROR while the core is in reset, fe and strobe ignored in
                reset, relock and output after release
reset_transfer  a 40 ns core reset in every core cycle of a write and of a   DR-5, second
                read, at four phase offsets: ERROR or OKAY before the reset,  review case 5
                never OKAY later, read data correct, registers back at reset;
                a 40 ns fabric reset in every cycle of an ALIGN write: old or
                new value only, no other register written
random_start    random inputs with the resets high, then both resets at 40   DR-5
                ns: reset values, quiet dm port, one block of output
timeline        on fe1: fe_first two beats early, a dropped beat, a pause of  DR-2
                one cycle at beat 3 of frame 1000; status bits and output
                against the model; all again after a core reset alone
strobes         70 blocks with code phase 0 and 1 against the true phase:    DR-3
                every block written and updated, LAST_DIFF, no move
moves           moves of 25 frames, of one frame and one cycle (residual     DR-3
                one cycle), one error strobed twice a block apart (one move),
                -200 frames (shortened), -250 frames (lengthened to 6,192
                cycles), +400 frames; ALIGN changed at block phase 4,080 and
                at phase 3; counters, LAST_DIFF and output every block
beam            pilot from block 0 with partitions 1 and 3 at opposite       DR-1, second
                carrier phase: weights and coherent sum (4 times one          review cases
                partition); element phases exactly 0, 90, 180, 270 degrees:   1 and 3
                matched weights and coherent sum
beam_idle       fe_valid low for 70 blocks (no update, reset weights), then  DR-1
                the pilot: weights converge
registers       register map, reset values, masks, read-only words, unused   DR-7
                words read 0, HSIZE other than word gives ERROR, IDLE and
                BUSY ignored, partition words, STATUS write-1-to-clear with
                the hardware set winning, out_shift on the output
=============== ============================================================ ==============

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
======== ======================================================================

Run times
---------

Measured on the RTL with the functional SRAM model, one thread each.

============== ======= =======
run            cycles  seconds
============== ======= =======
workload       21,807  0.4
latency        33,234  0.7
resets         14,647  0.3
reset_transfer 16,112  0.3
random_start   9,311   0.2
timeline       16,622  0.3
strobes        285,333 5.5
moves          111,349 1.9
beam           28,373  0.6
beam_idle      302,210 4.6
registers      8,538   0.2
============== ======= =======

The eleven runs take about 15 seconds together.

Not covered
-----------

- Bit-exact tracker values. The weights are checked for direction and
  rotation only, and the trace test against the reference model stands for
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
