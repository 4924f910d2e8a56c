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

Release 1.3 rounds the combined sample and adds a revision field to ID
(specification, Rounding of the combined sample). It was made as an ECO whose
RTL, model and bench changes stood in a patch applied to a copy of the
sources. Release 1.4 folds that patch into ``rtl/``, ``model/`` and ``tb/``,
and the patched model made the trace files in ``tests/cases`` again
(``trace_dm.hex`` changed and ``trace_id.hex`` was added, fold run record).
The benches in ``tb/`` are therefore release 1.3's patched benches, and
sign-off runs them on the top built from RTL in ``signoff/rx_core.toml``.
Release 1.4 changes no function, so no bench changes for it, and the lock
holds the top's and the partition's benches and the stimulus package.

Reference behaviour
-------------------

The benches carry their own model of what the specification says is visible
at the ports:

- the frame timeline from the lock, the reference block starts, the partition
  block starts under the alignment offsets, and the pilot code of every
  partition block;
- the strobe rules: the difference, the band in which it is ignored, its
  rounding to frames, the block that is moved, its length, and the window in
  which later strobes are ignored;
- per partition, the blocks written and dropped, the blocks in which the
  tracker runs, and the weight updates with their write phase
  ``256 + 32*W + 15``;
- the combined sample of every frame,
  ``sat_16((sum_p ps_p(F - d_p) + r) >>> out_shift)``, recomputed from the
  beats that were driven and the weights in force;
- the tracker, bit for bit: the correlator sum of every written block from
  the driven beats and the predicted chips, the 64-slot history, the pass
  with its normalizing shifts, skips and restarts from the start vector, which
  each skipped update moves on by one element. The weights of every partition
  block are predicted, read through the register port once a block and
  compared exactly. ``subarray_tb`` carries the same model.

The benches and the model compute each part of the combined sample as
``sat_16((sum + r) >>> out_shift)``, with r = 2^(s-1) for s = out_shift of 1
or more and r = 0 at s = 0, and expect ID 0x52580102. A frame's sample is
rounded and scaled with the out_shift of the cycle in which dm_data loads.
Release 1.2's benches truncated (r = 0) and expected 0x52580002.

Every ``dm_valid`` is checked for its cycle (8 cycles after the frame's last
beat), and every other cycle for ``dm_valid`` low and ``dm_data`` unchanged.
Counters are read away from block starts and compared with the model. After
convergence the read weights must also match the conjugate of the pilot's
steering vector (normalized match of at least 0.98), and the combined pilot of
each partition must be real and positive within 10 degrees.

Bench runs
----------

Cycles are ``clk_core`` cycles. Times are the wall times of sign-off's RTL
runs at 7.352 ns, one thread each: those of release 1.0 (commit 0951b95) for
the runs that release 1.1 left alone, and those of the bench runs that
checked each change (the mutants run records) for the rest. A release run
leaves ``rx_trace_tb`` out of sign-off, so its time is that of ``make
trace``. The two runs that release 1.3 changed are listed again at the end
in their present form, with the times of a bench run of release 1.3's ECO
configuration, in which all 12 runs of the patched bench took 18 s. The runs
that the strobe's dead band and the moving start vector changed (``strobes``,
``moves`` and ``beam`` of ``rx_core_tb``, ``trace`` and ``tracker`` of
``subarray_tb``) carry the times of the bench runs that checked that change,
in which the 12 runs of ``rx_core_tb`` took 27.1 s and the 5 runs of
``subarray_tb`` 3.2 s.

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
resets             each reset alone in traffic, an access in the first fabric     16,409   0.3 s  DR-5
                   cycle after each reset ends, resets of 40 ns alone and
                   together, ERROR while the core is in reset, fe and strobe
                   ignored in reset, relock and output after release; ahb_hrdata
                   0 from a fabric reset until the first transfer; a write whose
                   address phase falls on the second fabric edge after the port
                   rises has no effect; a core reset with the streams stopped,
                   then ALIGN 0x0700 in force from the relock and the output from
                   its first frame; in scan mode, a write in the first fabric
                   cycle after a fabric reset takes effect and the lock takes the
                   fe0_first of the edge that ends a core reset
reset_transfer     a 40 ns core reset in every core cycle of a write and of a     16,666   0.3 s  DR-5, second review case 5
                   read, at four phase offsets: ERROR or OKAY before the reset,
                   never OKAY later, read data correct, registers back at reset;
                   12 core resets falling one to two fabric cycles before the
                   address phase of a write: ERROR; a 40 ns fabric reset in every
                   cycle of an ALIGN write: old or new value only, no other
                   register written
random_start       random inputs with the resets high, then both resets at 40 ns: 9,311    0.2 s  DR-5
                   reset values, quiet dm port, one block of output
timeline           on fe1: fe_first two beats early, a dropped beat, a pause of   16,622   0.3 s  DR-2
                   one cycle at beat 3 of frame 1000; status bits and output
                   against the model; all again after a core reset alone
strobes            70 blocks with code phase 0 and 1 against the true phase:      334,517  8.4 s  DR-3
                   every block written and updated, LAST_DIFF, no move; then 12
                   blocks of an error of 27 cycles read with -1, 0 and +1 cycle
                   of jitter: one move of 4 frames, the residual read as -4, -5
                   and -6 cycles never moved, every later block written
moves              moves of 25 frames, of one frame and one cycle (residual one   243,985  5.8 s  DR-3
                   cycle), one error strobed twice a block apart (one move), -200
                   frames (shortened), -250 frames (lengthened to 6,192 cycles),
                   +400 frames; one-frame errors strobed five to two cycles
                   before a reference block start; ALIGN changed at block phase
                   4,080 and at phase 3; after a core reset 12 blocks of an error
                   of -20 cycles (one move of -3 frames, the residual of 4 cycles
                   never moved, every later block written), then errors of 7 and
                   -7 cycles (moved) and of 6 cycles (not moved); counters,
                   LAST_DIFF and output every block
beam               pilot from block 0 with partitions 1 and 3 at opposite carrier 28,373   0.6 s  DR-1, second review
                   phase: weights and coherent sum (4 times one partition);                       cases 1 and 3
                   element phases exactly 0, 90, 180, 270 degrees: matched
                   weights and coherent sum
beam_idle          fe_valid low for 70 blocks (no update, reset weights), then    302,210  6.7 s  DR-1
                   the pilot: weights converge from the start vector that the
                   skipped updates have moved on
registers          register map, reset values, masks, read-only words, unused     8,538    0.2 s  DR-7
                   words read 0, HSIZE other than word gives ERROR, IDLE and BUSY
                   ignored, partition words, STATUS write-1-to-clear with the
                   hardware set winning in every partition, out_shift on the
                   output
tracker            no stream for 16,500 cycles after reset; every sample at       103,350  2.1 s
                   (+-127, +-127) with the carrier a quarter turn ahead in odd
                   blocks and noise of one step, 16 blocks with the weights of
                   every block against the model; one block without a valid beat
                   (the next pass is skipped); three blocks from the start vector
                   on element 1
``subarray_tb``
workload           pilot and noise for 68 blocks, so that the window is full from 271,413  0.8 s
                   block 64: ps_valid in the fifth cycle after each frame's last
                   beat and never otherwise, ps_data against the model, WRITTEN,
                   UPDATES, LAST_WRITE, weights of every block against the model;
                   power is taken over blocks 64 and 65
blocks             blocks of 4,096, 4,104 and 3,896 cycles (written, dropped), 3% 31,175   0.1 s
                   of beats with fe_valid low, cfg read data from the second
                   cycle after cfg_sel, no fe_first check before the first block
                   start, STATUS write-1-to-clear, reset values and read-only
                   words, a reset in mid-block
trace              three epochs from a reset against the reference model's        388,618  1.0 s
                   partition (partition trace): 96 blocks, a skipped pass and the
                   restart from element 1 in each, eleven blocks of faint pilot,
                   a dropped block of 4,160 cycles, and element 0 dead with a
                   faded block after convergence (a second skipped update, then
                   passes from element 2); ps_data of every frame and words 0 to
                   12 of every block compared bit for bit
tracker            12 blocks of pilot with noise: element 0 silent in block 3,    392,843  1.4 s
                   fe_valid low through block 5 (zero combined pilot, update
                   skipped, restart from element 1), block 7 of 16,896 cycles
                   (phase held at 16,383, dropped); then after a reset element 0
                   dead from block 2 on, so that the window holds only its
                   silence, and block 66 faded: the pass of block 67 skipped,
                   the pass of block 68 from element 1 and those to block 70
                   updating; then after a reset nine blocks without a valid
                   beat, so that the pilot is taken up from element 9; weights,
                   counters and partial sums of every block against the model
saturate           every sample at -128 and pilot_chip held at 0: history words   13,365   0.0 s
                   of -16,384 and q saturated to 32,767 in the second pass;
                   weights and partial sums against the model
``rx_trace_tb``
(one run)          the rebank trace: 77 blocks, 39,424 dm samples and 57          77       9.2 s  DR-6, DR-7
                   register words a block against the reference model;            blocks
                   acceptance set blocks 64 to 75
``rx_core_tb``     as changed for release 1.3
registers          as above with ID 0x52580102, then on the reset weights after   12,728   0.2 s  ER-3
                   a core reset: ties of both signs at every out_shift from 1 to
                   7 (an empty class fails); CONTROL written so that out_shift
                   changes in each of the eight beats, every frame checked
                   without masking; fe_first errors set in all four partitions
                   and cleared one partition at a time
beam               as above, then a beam near 45 degrees converged after a core   60,318   1.6 s
                   reset, and whole frames steered to exact totals at both
                   saturation ends and to ties at +-24,000.5 LSB at out_shift 1
                   to 5, each of which must see frames rounded into and out of
                   saturation; then after a core reset element 0 silent on every
                   partition and the pilot on the other 15 (amplitude 40, noise
                   3): the first pass skipped, an update in every later pass,
                   weights and coherent sum over the other 60 elements
================== ============================================================== ======== ====== ==================

The top's ``tracker`` run gives the same weights from any start element,
since its data are at full scale a quarter turn apart, so at the top only
``beam`` (element 0 silent) and ``beam_idle`` see where the start vector
stands. The 70 skipped updates of ``beam_idle`` leave it on element 6, where
a start element that wrapped at 8 would also stand; only the partition's
``tracker`` run, with nine skipped updates, tells the two apart. The third
epoch of the partition trace is written twice, in ``subarray_tb`` and in the
model's stimulus, because the stimulus package is held fixed, and the two
must be kept equal by hand.

``make trace`` runs ``rx_trace_tb`` and the ``trace`` run of ``subarray_tb``.
Sign-off's gate-level runs of the frozen benches take 295 s for ``rx_core`` and
231 s for ``subarray`` on the synthesized and routed netlists together
(record run of release 1.1).

Project checks
--------------

``make signoff`` runs these after the sign-off command of every configuration.
The benches are in ``tests/xcheck``, ``tests/scan`` and ``tests/antenna``. The
release run was made from a clean checkout with ``make signoff
SIGNOFF_OPTIONS=--release``. Both sign-off runs were judged against the
release bars and passed, the record check included, which compares each
level's figures with those recorded in ``runs/signoff.csv``. Every check below
passed, so ``make signoff`` ended without a failure after 20 min (run 16 of
the make_signoff run record, commit ec58957, release 1.4). The results
column below is release 1.2's run 11 where release 1.4's run did not change
the figure's kind; release 1.4's figures are in the make_signoff run record.

=================== ========================= ======================================================= ==============================
check               target                    what it checks                                          result in the release run
=================== ========================= ======================================================= ==============================
flat timing         ``flat-timing``           the routed top with four routed partition netlists and  passed: setup +0.128 ns (func,
                                              sign-off's parasitics, func and shift, slow and fast:   slow), hold +0.072 ns (fast);
                                              setup at least +0.100 ns and hold at least 0 in both    about 5 s a run
                                              modes. ``flat-bound-probe`` raises the clock
                                              uncertainty until the func session reads +0.050 ns of
                                              setup, and the check must refuse it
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
view check          ``view-check``            the top timed through the partition's views against     passed: worst difference
                                              flat timing at every partition boundary pin, slow and   2.7 ps, 4,608 figures;
                                              fast, func and shift, within 25 ps. It must fail on a   under 20 s. The probe was run
                                              view written on the flow's own extraction               apart (0.178 ns, failed)
                                              (``view-probe``)
scan capture        ``scan-capture-final``    32 patterns loaded into every chain, one capture with   routed passed (138,880 and
                                              ``scan_en`` low, unloaded; every bit equals the RTL's   618,112 bits, 0 mismatches),
                                              next state from the same registers, inputs and memory   under 5 s a level
                                              read data
bank power          ``memory-power``          the history banks' power counted from the macro's       1.81 mW a partition
                                              Liberty and the workload's activity on their pins       (sign-off: 0.27 mW); stands
                                              (``memory-power-probe`` must fail on a Liberty without  in for sign-off's figure
                                              access energy and on activity without the memory pins)
=================== ========================= ======================================================= ==============================

Spare cells and the revision field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 adds these checks to ``make signoff``. Each is shown failing on
a bad input by its probe, which the record run runs after ``make signoff``.

=================== ========================= =======================================================
check               target                    what it checks, and its probe
=================== ========================= =======================================================
spares in place     ``spare-check``           every spare of the level's record present in the final
                                              database, unmoved, fixed, of its own cell and on its
                                              ties; the same check ends every layout stage. The probe
                                              (``spare-check-probe``) removes, resizes, moves, unfixes
                                              and unties one spare each
spare reach         ``spare-reach``           every register within 200 um of a complete module,
                                              the distance to each spare type by unit and for the
                                              capture rows, and the global route's use of Metal2 to
                                              Metal5 around each module. The probe breaks all modules
                                              but one, cuts a record line and drops the guides
revision cells      ``revision-cells``        the eight bits of ID's revision field on their own tie
                                              cells, each with one load into the read mux, reading
                                              0x01, in the synthesized and routed top. It failed on
                                              release 1.6's routed netlist (no such cells); the probe
                                              swaps, removes and opens one cell each
clock gates         ``gate-checks``           spare gates with their enable held by their own module
                                              (its first flop with D tied low, or its tie), the test
                                              enable from scan_en and the gated clock to exactly
                                              their four flops, reported apart; on the first layout
                                              with spares and the old check, every spare gate
                                              failed. The probe adds a tied functional enable and
                                              spare enables on another module's tie and on a
                                              functional net
=================== ========================= =======================================================

Scan shift, scan capture and the four-state check run on netlists with the
spare flops in the chains; a spare flop is listed in the scan description
as a ``(spare)`` cell with no RTL register. Capture reads each module's
gate enable from the netlist: behind a tied-high gate (the top) a spare
flop takes its tied D of 0; behind a gate held by the module's first flop
(the partition) it takes 0 when that flop held a 1 and keeps its loaded
value otherwise. The capture map stops on a gate whose enable is on
neither (shown once, spare cells record). The equivalence check proves both routed netlists with
spares equal to the RTL with ``scan_en`` at 0.

Mutants
-------

Sign-off draws 30 mutants from all of the RTL and 20 from its control logic
at each level. A release run counts each level's own testbench alone.
Mutants proved equivalent by sign-off, or set aside because they change only
a memory's idle pins, unused reads, the order of words or scan mode, are
redrawn. With the tracker models of both benches the partition's bench
catches 29 of 30 and 19 of 20, and the top's 30 of 30 and 18 of 20 (release
run figures in the make_signoff run record). Mutant 105 of the partition is
caught by its ``tracker`` run; mutants 3 and 10 of the top by the top's
``tracker`` and ``workload`` runs. The draw made again on release 1.4's
folded RTL, and again on its final RTL, falls on the same places and gives
the same figures, with the same survivors. Release 1.8's RTL changes move
the numbers but not the places: in record run 31 the partition's survivors
are 5 and 108 (the tracker mutant, 109 in release 1.7) and the top's 109 and
110 (107 and 108 in release 1.7). The table, the proofs and their scripts
keep release 1.7's numbers. Each survivor changes no port in any run, so no
better test exists for it, and each is answered by a proof or stays open
(the mutants_subarray, mutants_rx_core and mutant_survivors run records):

=========== ====== ======= ======================================= ==============================================
level       number draw    change                                  why it survives, and the proof
=========== ====== ======= ======================================= ==============================================
subarray    5      all     ``lane_input.sv:64``, bit 12 of the     the phase then stops at 12,287. It is read only
                           constant in ``block_phase != '1``       by comparisons with 8, 64, 4,094 and at most
                           inverted                                4,319, and by LAST_WRITE at a write-back, when
                                                                   it is below 4,335. Proved equal with the input
                                                                   stage and the tracker in 19 s to 1,289 s
subarray    109    control ``eigen_tracker.sv:325``, the valid     the multiplier then also runs in idle cycles,
                           bit of ``control_pipe[3]`` stuck at 1   whose only effect is a load of the pending
                                                                   projection q after the last accumulation has
                                                                   taken it. No proof has given an answer, with
                                                                   the pipeline relations stated or without
rx_core     107    control ``history_memory.sv:126``, the bank     bank 3 also takes lane 1's bank 1 word for the
                           test stuck at 1 in bank 3's write       same row, one cycle before that row's own word.
                           enable, partition 2                     That word is proved to follow under the top's
                                                                   beat order, which is proved at the top. That no
                                                                   read falls in that cycle is argued, not proved
rx_core     108    control ``history_memory.sv:126``,              proved equal to the design on the memory
                           ``write_pending[1]`` stuck at 1 in      wrapper from reset, with the memories as state
                           bank 3's write enable, partition 0      (``tests/mutants/sram_model.v``), in 7 min
rx_core_eco 20     all     ``core_regs.sv:130``, the enable of the the cfg bus registers then load in every core
                           cfg bus clock gate stuck at 1           cycle, but a partition takes them only while
                                                                   its cfg_sel is set, and cfg_sel still follows
                                                                   the partition accesses. Proved equal with the
                                                                   four partitions' register ports in 23 s
rx_core_eco 23     all     ``core_regs.sv:137``, ``cfg_wdata[25]`` no partition reads bit 25: a partition takes
                           stuck at 1                              bit 0 of cfg_wdata alone, for STATUS. Proved
                                                                   equal as for 20, in 33 s
=========== ====== ======= ======================================= ==============================================

Mutant 108 is proved by the equivalence checker (``make mutant-proofs``).
Mutants 5, 20 and 23 are proved by the model checker (``make
survivor-proofs``): ``tests/mutants/prove.sh`` runs both copies of the RTL
on the same inputs from a reset, with ``scan_en`` at 0, and asserts equal
ports in every cycle. Each harness is cut where the rest of the design reads
the mutated module only through the signals it compares.

Mutant 107 is answered in parts, on the design alone. The partition's
pilot inputs are assumed as the top gives them: the beat stays at 0 only
until the first block start after reset and advances by one in every cycle
after it, a block starts only on beat 0, and no block starts in the 15
cycles after another. Under that assumption ``bank_write`` proves that every
write that only the mutant's bank 3 takes is followed in the next cycle by
that row's own bank 3 word. ``beat_order`` proves the assumption on the
top's timebase and code generator with free inputs. The third part, that the
tracker reads no bank 3 row in that one cycle, rests on the tracker's
timing: writes come only in the first frame of a block that follows a block
of 4,096 cycles, and a pass reads from phase 64 for at most about 2,200
cycles. Its proof (``bank_read``) gave no answer in 1,800 s, so mutant 107
stays open. A reset between the two writes is also argued only: a slot is
written in full before any window after the reset reads it.

Mutant 109 stays open. Its harness states the relations between the two
copies' pipelines in one assertion, and the clock is assumed to toggle in
every solver step, so a temporal induction has no run in which the clock
stands still. Neither property-directed reachability nor the induction gave
an answer (mutant_survivors run record).

An unanswered proof counts as failed. Each proof script was seen to fail on
a change that the ports, or the proved condition, show: the equivalence
checker on partition mutant 101 (a difference at ``cfg_rdata[0]`` in 6 s),
the model checker on ``cfg_wdata[0]`` stuck at 1, on a block phase that
stops at 7, on a first frame written in reverse beat order and on a beat
that advances by two (``make survivor-probes``).

Proofs made outside the sign-off command do not change its figures, so the
survivors still count as not caught there. Since no survivor can be seen at
the ports, no bench was added under ``[[extra_bench]]``. Such a bench would
count for the mutants and coverage checks in working runs, but not in a
release run, which counts each level's own testbench alone.

Coverage
--------

Line coverage is 99.6% (partition) and 99.8% (top), and branch coverage
98.8% at both, from each level's own testbench (release 1.8, record run 31;
98.8% and 98.7% in release 1.4's run 16). No
``[[coverage.exclude]]`` entry stands in the sign-off configurations and no
pragma switches coverage off. Sign-off leaves out points in constant
functions or in code that constants switch off (1 in the partition, 2 in the
top). Directed runs reach the points that no run reached in release 1.0:

=========================== ============ =============================================== ==============================================
point                       level        branch or line                                  run
=========================== ============ =============================================== ==============================================
``eigen_tracker.sv:249``    both         skip when the combined pilot z is zero          ``tracker`` (fe_valid low for a whole block)
``lane_input.sv:64``        both         block phase held at 16,383                      ``tracker`` (subarray, a block of 16,896
                                                                                         cycles) and ``tracker`` (rx_core)
``eigen_tracker.sv:163``    subarray     positive saturation of q (else arm)             ``saturate`` (q at 2^33)
``ahb_slave.sv:74`` to 76   rx_core      DATA state seeing the core reset                ``reset_transfer`` (core resets one to two
                                                                                         fabric cycles before an address phase)
``reset_sync.sv:20``        rx_core      ``scan_mode`` = 1                               ``resets`` (scan mode)
``timebase.sv:220``         rx_core      move decided two cycles before a reference      ``moves`` (errors strobed five to two cycles
                                         block start                                     before a block start)
=========================== ============ =============================================== ==============================================

These points cannot be reached:

- ``eigen_tracker.sv:163`` (then arm), the negative saturation of q. Every history word
  lies in [-16,384, 16,384] and every vector part in [-16,384, 16,383], so
  s is at least -2^33. At the top, where the pilot code never holds a chip,
  the positive saturation (the else arm) cannot be reached either: 240 of a block's
  512 chips are -1, so no history part reaches -16,384.
- ``eigen_tracker.sv:269``, the skip on a zero rotated vector u: u = v' zq
  has a part of magnitude 8,192 or more.
- ``eigen_tracker.sv:284``, the default of the state case: state
  codes 14 and 15 are never assigned.

Release 1.3
-----------

Patched runs
~~~~~~~~~~~~

The patch changed the ``registers`` and ``beam`` runs of ``rx_core_tb`` and
made every run expect the rounded samples and the new ID. The other runs kept
their stimulus, so the bench still has 12 runs. Release 1.2's RTL fails both
changed runs.

The ``registers`` run steers ties on the reset weights. Only element 0 counts
there (w0 = 127), so the combined total of a frame is 127 times the sum of the
element 0 samples of the four partitions, and the bench can reach any total
exactly. It sets each out_shift from 0 to 7 in turn, counts the ties that it
checked for every out_shift from 1 to 7 and each sign, and fails on an empty
class. Every class held 5 to 43 ties.

The same run then writes CONTROL, alternating 0 and 7, so that out_shift
first holds the new value in each beat in turn. The bench predicts that cycle
from the bridge: the request rises on the fabric edge that ends the write's
first data phase cycle, passes two core flops, the access takes the next core
cycle and out_shift loads at the edge after, the fourth core edge after the
request. A write start whose request falls within 0.3 ns of a core edge is
skipped because the synchronizer could take either edge. The totals keep their
low 7 bits at 64 or above, so a frame that took r of one setting with the
shift of the other would match neither setting. Every frame is checked without
masking:

==== ======= ======================== ==============================
beat value   first cycle with it (R)  first frame with the new value
==== ======= ======================== ==============================
0    0       3,480                    434
1    7       3,561                    444
2    0       3,634                    453
3    7       3,731                    465
4    0       3,804                    474
5    7       3,901                    486
6    0       3,974                    495
7    7       4,063                    507
==== ======= ======================== ==============================

The check was seen to fail on an RTL copy that adds r one cycle early (the
write in beat 6 gave I = 1,588 where 1,524 was expected) and on bench copies
that predict the change one cycle early or one cycle late.

The ``beam`` run adds a third scenario. After a core reset a beam near 45
degrees on every element converges over three blocks, so that both parts of
every weight are nearly full size. The bench then steers all samples of a
frame to an exact total of I or Q. At each out_shift s from 1 to 5 it sends
eight totals on each part:

============================ ======== =========================================
total                        dm part  case
============================ ======== =========================================
32,767.5 x 2^s - 1           32,767   nearest total that does not round up into
                                      saturation
32,767.5 x 2^s               32,767   rounds up into saturation
32,768 x 2^s - 1             32,767   rounds up into saturation
-32,768 x 2^s - 1            -32,768  rounds up out of saturation
-32,768.5 x 2^s              -32,768  rounds up out of saturation
-32,768.5 x 2^s - 1          -32,768  nearest total that stays saturated
24,000.5 x 2^s               24,001   tie
-24,000.5 x 2^s              -24,000  tie
============================ ======== =========================================

The ties at +-24,000.5 LSB saturate if the overflow test looks one bit too
low. At s = 6 and 7 no total can saturate after a round-up, because the
largest total, 4 x 522,240 = 2,088,960, lies below 32,767.5 x 2^6 =
2,097,120. The run fails at any s from 1 to 5 at which no frame rounded into
saturation, or none out of it. It passed with seeds 1 to 7.

Mean error
~~~~~~~~~~

``tests/rounding`` holds a separate bench of the top that measures two figures
of the specification's mean-error table. After a core reset at each out_shift,
element 0 of partition 0 steps through every 8-bit value, one a frame, with I
= v and Q = 255 - v, and every other sample is 0. On the reset weights each
total is 127 times the sample, so its low s bits are evenly spread. Each dm
part must lie within 1 LSB of total / 2^s, and the mean of dm - total / 2^s
over the 512 parts is printed as ``FIGURE mean_error_s1`` and
``mean_error_s6``. ``make rounding`` runs the bench on the RTL, and after
``BENCH PASS`` the script ``tests/rounding/check_figures.py`` holds each
figure to within 0.00005 of +2^-(s+1). In release 1.3 the same bench ran on
the frozen top of release 1.2, against -(1 - 2^-s)/2, and on the patched
copy. The RTL of release 1.4 gives the patched figures (fold run record):

=== =========== ========== ==================== ==========
s   release 1.2 expected   releases 1.3 and 1.4 expected
=== =========== ========== ==================== ==========
1   -0.2500     -0.2500000 +0.2500              +0.2500000
6   -0.4922     -0.4921875 +0.0078              +0.0078125
=== =========== ========== ==================== ==========

``make rounding-probe`` shows the check failing on the truncation formula
and on a log without the s = 6 figure. A missing log fails it too.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Release 1.3's ECO configuration kept the eight unchanged modules free of
mutants (``[[mutants.keep]]`` for ``clock_gate``, ``subarray``, ``reset_sync``,
``ahb_slave``, ``cdc_bridge``, ``timebase``, ``pilot_codegen`` and
``subarray_align``, each with its submodules), since the frozen top's draw
covered them. The draw therefore fell in ``final_sum`` (12 of all and 4 of
control), ``core_regs`` (13 and 11) and the top's own statements (5 and 5).
In the ECO configuration's sign-off run the patched bench caught 28 of 30 and
20 of 20, the same by ``rx_core_tb`` alone. The survivors, 20 and 23 in the
table of Mutants, sit in release 1.2's logic of ``core_regs`` and change no
output, which the model checker proves. Three survivors of the first draw led to the checks above: 5 and 15
invert a bit of the constant in the overflow mask's comparison (caught by the
ties at +-24,000.5 LSB), and 24 makes an access to one partition select
another as well (caught by the partition clears of the ``registers`` run).

Coverage of the patched top in the same run was 99.76% of lines (847 of 849)
and 98.64% of branches (362 of 367). The points missed are those of
``eigen_tracker`` that release 1.2's top misses (see Coverage), and every line
and branch of ``final_sum`` is covered.

Checks of the ECO top
~~~~~~~~~~~~~~~~~~~~~

In release 1.3 ``make signoff`` also ran the project checks on the ECO top:
flat timing, the view check, the layout check against the frozen top's
outline, the stricter antenna check, equivalence with the patched RTL, the
four-state check, scan shift, scan capture of 1,024 patterns and a check of
the ECO's frozen table. All passed in run 13 of the make_signoff run record.
These checks left main with the ECO, and the top built from RTL takes the
project checks above. Release 1.3's scan capture loaded 1,024 patterns
because none of 32 reached the rounding, and no pattern reached the ID's
revision bit, which rests on the equivalence check.

Release 1.4
-----------

Release 1.4 lowers the power of both levels at release 1.3's function
(specification, Register loading). The benches, the trace test and the
checks above cover the function. The checks below cover the power targets,
the new clock gates, the hold margins and the mutants that no port shows,
and two of them measure the power. ``make signoff`` runs ``power-targets``
and ``gate-checks`` after the project checks above, and the others run on
their own after it. Every check has a probe that must fail.

==================== ======================= ============================================= ===========================================
check                target                  what it checks                                probe
==================== ======================= ============================================= ===========================================
power targets        ``power-targets``       release 1.4's power, setup and placed-cell    ``power-targets-probe``: a partition
                                             targets of both levels from sign-off's        figure raised to 25 mW, a top report
                                             reports, with the banks' hand count and the   without setup slack, a report cut after
                                             top's own logic (power targets run record)    2,000 bytes
clock gates          ``gate-checks``         every clock gate's enable against its setup   ``gate-checks-probe``: a test enable tied
                                             check at the slow corner on sign-off's        low, the partition against a 3 ns clock
                                             extraction with propagated clocks, and its
                                             test enable traced to ``scan_en`` (gate
                                             checks run record)
hold difference      ``hold-difference``     the router's fast-corner hold slack against   ``hold-difference-probe``: a router line
                                             sign-off's, endpoint by endpoint, and at the  that it cannot read, a sign-off report
                                             top's input ports against flat timing, from   without hold slack
                                             which the hold margins are set (hold margins
                                             run record)
power split          ``power-split``         power of both levels by sign-off's groups,    ``power-split-probe``: a garbled instance
                                             cell class, unit and register group, with     line, a report without a figure, a
                                             the banks' hand count                         missing activity
second window        ``power-second``        the routed netlists under the locked          ``power-second-probe``: a window past the
                                             benches; the partition's blocks 62 and 63     end of the run, a report without its
                                             and an 8-block run of the top's bench,        total
                                             scaled to sign-off on its own window (power
                                             recovery run record)
survivor proofs      ``survivor-proofs``     mutants 5, 20 and 23 proved equal to the      ``survivor-probes``: two mutants that the
                                             design from reset, and the write order and    ports show, a reversed write order and a
                                             beat order behind mutant 107 (Mutants)        beat that skips
==================== ======================= ============================================= ===========================================

The power split and the second window are measurements, which the targets
do not read. A change is judged on the targets, and the second window and
run show that its saving does not come from the measured window alone.

Release 1.5
-----------

Release 1.5 signs one layout of each level off at 136 MHz and at 160 MHz
(6.25 ns) with release 1.4's function. The 136 MHz configurations run the
top and partition benches and the trace bench unchanged. The
160 MHz configurations run the same benches at 6.25 ns from their own design
files. The partition's differs only in the period. The top's names as its
bench ``tb/rx_core_tb_fabric_phase.sv``, a generated copy of the top bench
whose only change is a fabric clock of 10.075 ns, whose edges walk through
the core cycle (design review, SG-5), with all twelve runs of the 136 MHz
bench, the register test among them; the top bench itself runs at
6.25 ns as an extra bench of the same configuration, without its register
test. ``make fabric-phase-bench`` writes the copy and ``make
fabric-phase-check`` fails unless the copy differs from the top bench in
that one line. Sign-off's gate simulation, equivalence, coverage and mutants
run in each configuration on the one netlist of each level.

Sign-off runs extra benches only outside a release, and counts them for
coverage and mutants only there. Until commit 8fcd467 the copy ran only the
register test, as an extra bench, so release run 19 judged the 160 MHz top
without it: its mutant draw left survivor 3 (``subarray_regs.sv:52``, the
STATUS write bit of partition 3 stuck at 0, which only the register test's
write-1-to-clear reaches), which record run 18 had caught with the copy's
register test. With the copy as the design's bench, a trial draw caught
mutant 3 by ``test=registers`` with every other verdict unchanged, and line
coverage by that bench alone is 99.8%; release run 21 (commit e5c6663)
gave the 160 MHz top 30 of 30 and 18 of 20, with line and branch coverage
99.8% and 98.7%, as at 136 MHz. The top bench at 6.25 ns, and
the trace bench, run in CI and in every sign-off run but a release.

``make signoff`` runs the checks above at 136 MHz on the new layout, and
again at 160 MHz those that depend on the period, with outputs named for the
grade:

==================== ======================= ============================================= ===========================================
check                target                  what it checks                                probe
==================== ======================= ============================================= ===========================================
flat timing          ``flat-timing``         both grades, each on its own sign-off run's   ``flat-timing-probe``: each grade's
                     ``GRADE=160``           extraction; the session's clock periods must  figures on the other grade's run;
                                             equal that run's                              ``flat-bound-probe`` at each grade: a
                                                                                           setup of +0.050 ns
timing classes       ``timing-classes``      failing setup endpoints at 6.25 ns by class   ``timing-classes-probe``: a garbled row,
                                             in both 160 MHz runs and flat timing          a flat list cut short, a run timed at
                                                                                           the other grade
view check           ``view-check``          the partition's views against flat timing at  ``view-grade-probe``: each grade with the
                     ``GRADE=160``           each grade                                    other's figures
clock gates          ``gate-checks``         every gate's enable at 6.25 ns and its test   ``gate-checks-probe``: also the 136 MHz
                     ``GRADE=160``           enable from scan_en                           figures on the 160 MHz run
power by grade       ``power-grades``        both levels at both grades by sign-off's      ``power-grades-probe``: a 160 MHz top that
                                             classes, with the banks' hand count; each     counted the 136 MHz partition run, a
                                             top counted its own grade's partition run     report at the wrong period
grade figures        ``grade-vars``          the constraints' figures of each grade        ``grade-vars-probe``
                                             against its limits
==================== ======================= ============================================= ===========================================

The two registers added inside their cycle (specification, Registers of
release 1.5) are covered by the benches cycle for cycle at both periods,
by the trace test, by equivalence of the routed netlists against the RTL,
and by the tracker's mutant proof, which relates ``read_index``.

Release 1.6
-----------

Release 1.6 keeps release 1.5's RTL, benches and draw, and changes only the
layout flow, so its function is checked as release 1.5's on the new routed
netlists: equivalence of both against the RTL, the locked benches at both
periods (the 160 MHz top from its fabric-phase copy, which the lock then
held), the trace test, gate simulation, scan shift and capture, the
four-state check, coverage and mutants in all four configurations. Record
run 22 left the same survivors as release 1.5 (partition 5 and 107, top 109
and 110). The flow's own comparisons with sign-off are measurements, each
with a probe that it must fail or refuse:

==================== ============================== ============================================= ===========================================
check                target                         what it compares                              probe
==================== ============================== ============================================= ===========================================
parasitics           ``spef-compare``               each corner of the flow's extraction against  ``spef-compare-probe``: a garbled
                                                    sign-off's, net by net                        resistor, no net in common
endpoint slack       ``endpoint-slack``,            the router's slack of every endpoint against  ``endpoint-slack-probe``,
                     ``correlation``                sign-off's by timing class, 10 ps bound       ``correlation-probe``: a garbled slack,
                                                                                                  no hold rows, renamed endpoints, and a
                                                                                                  20 ps offset that must fail
global route         ``global-route-correlation``   the global route's own slacks against         (the same script and probe)
                                                    sign-off's by class, 0.10 ns bound
stage losses         ``stage-difference``           what endpoints lose after each level's last   ``stage-difference-probe``: a garbled
                                                    repair                                        slack, a list without the check
slew                 ``slew-report``                every pin over 0.8 ns on sign-off's           ``slew-report-probe``: a missing
                                                    extraction                                    extraction, the other level's
hand-off constraints ``handoff``                    every constraint file carries the slew limit  ``handoff-sdc-probe``: a file without it
==================== ============================== ============================================= ===========================================

Not covered
-----------

- ALIGN written in the very cycle of a reference block start. The bench keeps
  its writes clear of block starts because the bridge latency is not fixed at
  the ports.
- Whether an ALIGN change counts in MOVES, and when STATUS bit 1 clears.
  Neither is stated, so only STATUS bit 1 set after a strobe is checked.
- The frame that a CONTROL write reaches when its request falls within
  0.3 ns of a core edge. The bench skips such writes because the synchronizer
  may take either edge.
- Scan capture in the benches (it is simulated on the routed netlists by the
  project check above), the pin channels and budgets (DR-4, DR-11) and LANES
  other than 2 (DR-10).

A run that fails on the current RTL stays in the set and is listed in
``tb/pending``. None is listed.
