Verification plan
=================

The core is verified at its ports by two self-checking testbenches, written
from the specification and the interface description rather than from the
RTL. ``rx_core_tb`` drives the four front-end streams, the demodulator strobe
and the AHB-Lite port of ``rx_core``. ``subarray_tb`` drives one partition
through its own pins, as the top would. A third testbench, ``rx_trace_tb``,
holds the top to the reference model bit for bit (see the trace test
description). All three run in Verilator (``--binary --timing``) from the
project root, one run per ``+test=NAME``, with ``+period_ns`` setting the core
clock. The fabric clock is 10 ns. A run passes when its last line is
``BENCH PASS``. No testbench looks inside the design.

The sign-off command runs every run of ``rx_core_tb`` and ``subarray_tb`` on
the RTL, and again on the synthesized and the routed netlists from four
initial states (three random seeds and all ones). ``rx_trace_tb`` joins them
for coverage and mutants, except in a release run (``--release``), which
counts each level's own testbench alone. The project's own checks follow in
``make signoff``.

Reference behaviour
-------------------

The benches carry their own model of what the specification says is visible
at the ports:

- the frame timeline from the lock, the reference block starts, the partition
  block starts under the alignment offsets, and the pilot code of every
  partition block;
- the strobe rules: the difference, its rounding, the block that is moved,
  its length, and the window in which later strobes are ignored;
- per partition, the blocks written and dropped, the blocks in which the
  tracker runs, and the weight updates with their write phase
  ``256 + 32*W + 15``;
- the combined sample of every frame,
  ``sat_16((sum_p ps_p(F - d_p)) >>> out_shift)``, recomputed from the beats
  that were driven and the weights in force. Weights are known at reset
  (``w_0 = 127``), carried over when a block makes no write-back, and
  otherwise read through the register port once a block.

Every ``dm_valid`` is checked for its cycle (8 cycles after the frame's last
beat), and every other cycle for ``dm_valid`` low and ``dm_data`` unchanged.
Counters are read away from block starts and compared with the model. The
tracker's arithmetic is not modelled bit for bit in ``rx_core_tb``. After
convergence the read weights are compared with the conjugate of the pilot's
steering vector (normalized match of at least 0.98), and the combined pilot of
each partition must be real and positive within 10 degrees. The trace tests
cover the bit-exact values.

Bench runs
----------

Cycles are ``clk_core`` cycles. Times are the wall times of sign-off's RTL
runs at 7.352 ns in the release run (commit 0951b95), one thread each. The
release run leaves ``rx_trace_tb`` out of sign-off, so its time is that of
``make trace`` after the same run.

================== ============================================================== ======== ====== ==================
run                checks                                                         cycles   time   findings
================== ============================================================== ======== ====== ==================
``rx_core_tb``
workload           pilot and noise on all four streams for 5 blocks, weights read 21,807   0.4 s  DR-1, DR-8
                   every block, every frame against the model, counters; prints
                   ``FIGURE combined_msps`` and ``FIGURE latency_cycles``
latency            impulses per partition with alignment settings {0,0,0,0},      33,234   0.6 s  DR-8, DR-9
                   {1,2,3,4}, {7,7,7,7} and {2,3,2,5}; 1,024 frames each against
                   the model with reset weights, latency of every frame
resets             each reset alone in traffic, an access in the first fabric     15,553   0.3 s  DR-5
                   cycle after each reset ends, resets of 40 ns alone and
                   together, ERROR while the core is in reset, fe and strobe
                   ignored in reset, relock and output after release;
                   ``ahb_hrdata`` 0 from a fabric reset until the first
                   transfer; a write whose address phase falls on the second
                   fabric edge after the port rises has no effect; a core reset
                   with the streams stopped, then ALIGN 0x0700 in force from the
                   relock and the output from its first frame
reset_transfer     a 40 ns core reset in every core cycle of a write and of a     16,112   0.3 s  DR-5, second review
                   read, at four phase offsets: ERROR or OKAY before the reset,                   case 5
                   never OKAY later, read data correct, registers back at reset;
                   a 40 ns fabric reset in every cycle of an ALIGN write: old or
                   new value only, no other register written
random_start       random inputs with the resets high, then both resets at 40 ns: 9,311    0.2 s  DR-5
                   reset values, quiet dm port, one block of output
timeline           on fe1: fe_first two beats early, a dropped beat, a pause of   16,622   0.3 s  DR-2
                   one cycle at beat 3 of frame 1000; status bits and output
                   against the model; all again after a core reset alone
strobes            70 blocks with code phase 0 and 1 against the true phase:      285,333  5.2 s  DR-3
                   every block written and updated, LAST_DIFF, no move
moves              moves of 25 frames, of one frame and one cycle (residual one   111,349  2.2 s  DR-3
                   cycle), one error strobed twice a block apart (one move), -200
                   frames (shortened), -250 frames (lengthened to 6,192 cycles),
                   +400 frames; ALIGN changed at block phase 4,080 and at phase
                   3; counters, LAST_DIFF and output every block
beam               pilot from block 0 with partitions 1 and 3 at opposite carrier 28,373   0.6 s  DR-1, second review
                   phase: weights and coherent sum (4 times one partition);                       cases 1 and 3
                   element phases exactly 0, 90, 180, 270 degrees: matched
                   weights and coherent sum
beam_idle          fe_valid low for 70 blocks (no update, reset weights), then    302,210  6.7 s  DR-1
                   the pilot: weights converge
registers          register map, reset values, masks, read-only words, unused     8,538    0.2 s  DR-7
                   words read 0, HSIZE other than word gives ERROR, IDLE and BUSY
                   ignored, partition words, STATUS write-1-to-clear with the
                   hardware set winning in every partition, out_shift on the
                   output
``subarray_tb``
workload           pilot and noise for 6 blocks: ps_valid in the fifth cycle      17,461   0.1 s
                   after each frame's last beat and never otherwise, ps_data
                   against the model, WRITTEN, UPDATES, LAST_WRITE, weights
                   against the pilot
blocks             blocks of 4,096, 4,104 and 3,896 cycles (written, dropped), 3% 31,175   0.1 s
                   of beats with fe_valid low, cfg read data from the second
                   cycle after cfg_sel, no fe_first check before the first block
                   start, STATUS write-1-to-clear, reset values and read-only
                   words, a reset in mid-block
trace              two epochs from a reset against the reference model's          341,020  1.1 s
                   partition (partition trace): 84 blocks, a skipped pass and the
                   restart from the start vector in each, eleven blocks of faint
                   pilot, a dropped block of 4,160 cycles; ps_data of every frame
                   and words 0 to 12 of every block compared bit for bit
``rx_trace_tb``
(one run)          the rebank trace: 77 blocks, 39,424 dm samples and 57          77       9.2 s  DR-6, DR-7
                   register words a block against the reference model;            blocks
                   acceptance set blocks 64 to 75
================== ============================================================== ======== ====== ==================

``make trace`` runs ``rx_trace_tb`` and the ``trace`` run of ``subarray_tb``.
Sign-off's gate-level runs of every run above take 294 s for ``rx_core`` and
229 s for ``subarray`` on the synthesized and routed netlists together.

Project checks
--------------

``make signoff`` runs these after the sign-off command of both levels. The
benches are in ``tests/xcheck``, ``tests/scan`` and ``tests/antenna``. The
release run was made from a clean checkout with
``make signoff SIGNOFF_OPTIONS=--release``. Both sign-off runs were judged
against the release bars and passed, the record check included, which compares
each level's figures with those recorded in ``runs/signoff.csv``. Every check
below passed, so ``make signoff`` ended without a failure after 33 min (the
make_signoff run record).

=================== ========================= ======================================================= ==============================
check               target                    what it checks                                          result in the release run
=================== ========================= ======================================================= ==============================
flat timing         ``flat-timing``           the routed top with four routed partition netlists and  passed: setup +0.100 ns (func,
                                              sign-off's parasitics, func and shift, slow and fast:   slow), hold +0.087 ns (fast);
                                              no negative setup or hold slack                         about 5 s a run
layout check        ``layout-check``          floorplan, placed and routed design of both levels      passed, all three stages of
                                              against the floorplan description: utilization, halos,  both levels
                                              pin sides, orientations, channel, outline, scan chains
                                              traced pin to pin, routing and supply layers
stricter antenna    ``antenna-strict``        both GDS files against the kit's antenna deck changed   passed, 0 markers at both
                                              to count only a diode on the net as protection. The     levels, in 5 min (partition)
                                              deck must flag a probe inverter with a 300 um input     and 10 min (top). The probe
                                              wire (``antenna-probe``)                                is not part of
                                                                                                      ``make signoff`` and was not
                                                                                                      run
equivalence         ``equiv-final``           routed netlists against the RTL with ``scan_en`` at 0,  both proved equivalent, in
                                              the memories (partition) and the partitions (top) as    55 s (partition) and 1 s
                                              boxes compared at their pins                            (top)
four-state          ``xcheck``,               600 core cycles from reset with every register and      RTL, synthesized and routed
                    ``xcheck-final``          memory unknown: no unknown control output after the     passed at both levels (600
                                              release (``ps_valid``, ``cfg_rdata``, ``dm_valid``,     cycles in the partition, 599
                                              ``ahb_hreadyout``, ``ahb_hresp``)                       at the top), under 1 s each
scan shift          ``scan-shift-final``      every chain traced in the netlist, then shifted for     routed passed (10 and 46
                                              498 cycles at 25 MHz; each output bit equals the bit    chains, 0 failed), about 1 s
                                              sent one chain length earlier                           each
=================== ========================= ======================================================= ==============================

Mutants
-------

Sign-off draws 30 mutants from all of the RTL and 20 from its control logic
at each level. In the release run the benches caught 29 of 30 and 18 of 20 in
the partition and 28 of 30 and 18 of 20 at the top. A release run counts each
level's own testbench alone, so the top's mutant 10, which ``rx_trace_tb``
catches, stays among the survivors. Mutants proved equivalent, or set aside
because they change only a memory's idle pins, unused reads, the order of
words or scan mode, are redrawn. These survive:

======== ====== ======= ======================================= ==============================================
level    number draw    change                                  why it survives
======== ====== ======= ======================================= ==============================================
subarray 5      all     ``lane_input.sv:64``, bit 12 of the     the block phase then stops at 12,287 instead
                        constant in ``block_phase != '1``       of 16,383. No logic reads a phase above 4,094,
                        inverted                                and the phase passes 12,287 only when no block
                                                                start comes for that long
subarray 105    control ``eigen_tracker.sv:491``,               v is then restarted whenever the magnitude
                        ``scale_step`` inverted in              register is zero outside a scale step. That
                        ``scale_step && magnitude_zero``        happens after reset and after a skipped
                                                                update, when v holds, or a cycle later takes,
                                                                the start vector anyway, and when the running
                                                                sum of element 0 is exactly zero, which no run
                                                                reaches
subarray 110    control ``eigen_tracker.sv:313``, the valid     the multiplier then also runs in idle cycles,
                        bit of ``control_pipe[3]`` stuck at 1   which are issued as projections. Their only
                                                                effect is a load of the pending projection q,
                                                                which a real projection overwrites before the
                                                                next accumulation takes it
rx_core  3      all     ``complex_mac.sv:137``, bit 3 of the    its error, at most 2^18 in one product, is
                        imaginary multiplicand stuck at 1 in    lost in the tracker's shifts for the strong
                        the doubled term of the imaginary by    pilots of the top's runs. The partition trace,
                        imaginary product, partition 3          which reaches the low-order bits, runs only at
                                                                the partition level
rx_core  10     all     ``despreader.sv:29``, bit 1 of          an error of 2 in the in-phase part of one
                        ``-sample_i`` inverted in               lane's negated samples moves the pilot
                        ``chip ? -sample_i : sample_i``,        correlations of partition 3 a little. Its
                        partition 3                             weights still match the pilot within the
                                                                bench's tolerance, and the output is checked
                                                                with the weights read back. ``rx_trace_tb``
                                                                catches it
rx_core  107    control ``history_memory.sv:126``, the bank     bank 3 also takes lane 1's word for bank 1 at
                        test stuck at 1 in bank 3's write       the same row, one cycle before the bank 3 word
                        enable, partition 2                     of that row overwrites it
rx_core  108    control ``history_memory.sv:126``,              after a block's last write the lane register
                        ``write_pending[1]`` stuck at 1 in      still holds bank 3, row 4*slot + 3 and the
                        bank 3's write enable, partition 0      same word, so the memory rewrites a word it
                                                                already holds. The functional memory model
                                                                reads that row correctly in the same cycle
======== ====== ======= ======================================= ==============================================

Coverage
--------

In the release run line coverage is 99.6% (partition) and 99.4% (top), and
branch coverage 97.0% and 97.3%, from each level's own testbench. No
``[[coverage.exclude]]`` entry stands in the sign-off configurations and no
pragma switches coverage off. Sign-off leaves out points in constant
functions or in code that constants switch off (1 in the partition, 2 in the
top). The points that no run reaches are:

=========================== ============ =============================================== ==============================================
point                       level        branch or line                                  reason
=========================== ============ =============================================== ==============================================
``eigen_tracker.sv:153``,   both         saturation of ``q = sat_16(s >>> 18)``          the projection stays within 2^33, so q
``eigen_tracker.sv:156``                                                                 saturates only at that bound
``eigen_tracker.sv:234``    both         skip when the combined pilot z is zero          needs z exactly zero after a nonzero pass
``eigen_tracker.sv:255``    both         skip when the rotated vector u is zero          cannot occur: u = v' zq is nonzero when v'
                                                                                         and zq are
``eigen_tracker.sv:272``,   both         default of the state case                       unused state codes
``eigen_tracker.sv:273``
``lane_input.sv:64``        both         block phase held at 16,383                      needs 16,383 cycles without a block start
``ahb_slave.sv:74`` to 76   rx_core      DATA state seeing the core reset                the synchronized core reset must rise in the
                                                                                         single fabric cycle of DATA
``reset_sync.sv:20``        rx_core      ``scan_mode`` = 1                               the benches run in functional mode, and
                                                                                         scan shift runs on the netlists
``timebase.sv:216``         rx_core      move decided two cycles before a reference      no run strobes in that cycle
                                         block start
=========================== ============ =============================================== ==============================================

Not covered
-----------

- Bit-exact tracker values in ``rx_core_tb``. Its runs check the weights for
  direction and rotation only, and the two trace tests stand for the rest
  (DR-6, DR-7).
- ALIGN written in the very cycle of a reference block start. The bench keeps
  its writes clear of block starts because the bridge latency is not fixed at
  the ports.
- Whether an ALIGN change counts in MOVES, and when STATUS bit 1 clears.
  Neither is stated, so only STATUS bit 1 set after a strobe is checked.
- Scan capture, the pin channels and budgets (DR-4, DR-11) and LANES other
  than 2 (DR-10).

A run that fails on the current RTL stays in the set and is listed in
``tb/pending``. None is listed.
