Trace test
==========

The trace test compares ``rx_core`` at its ports with the reference model in
``model/``, sample for sample and cycle for cycle. The model keeps the
original memory plan of two 512x32 banks per partition (bank ``e[0]``, row
``{slot, e[3:1]}``) with the same read latency, so a match shows that the
rebanked history memory is invisible at the ports. The run fills the 64-slot
window and wraps it, so every row bit of every bank is used.

The stimulus is defined with integers only. The model builds it in
``model/rx_stimulus.py`` and the testbench in ``tb/rx_stimulus_pkg.sv``, and
the two must produce the same words bit for bit. ``model/make_cases.py`` runs
the model and writes the expected files into ``tests/cases/``. The testbench
``rx_trace_tb`` drives the same stimulus, reads the expected files and reports
every difference.

Cycle numbering
---------------

Every cycle number of the test counts ``clk_core`` edges from the lock cycle
L, the first cycle with ``fe0_valid`` and ``fe0_first`` both 1. Reference
position R = cycle - 8, as in the specification. The combined sample of
reference frame F is expected at cycle 8F + 23. Reference block k starts at
cycle 4096k + 8, because no block is moved in this scenario.

Stimulus
--------

Before L every stream has ``fe_valid`` low, ``fe_data`` zero and
``fe_first`` pulsing once every 8 cycles, which must not lock the timebase.
From L on every stream is valid, ``fe_first`` is 1 in beat 0 of each frame,
and beat b of input frame G of partition p carries, on lane l, element
e = 2b + l with

=============== =============================================================
part            definition
=============== =============================================================
noise           one xorshift32 generator per partition and lane, advanced
                once a cycle from L on (``x ^= x << 13``, ``x ^= x >> 17``,
                ``x ^= x << 5``), before the word of the cycle is formed.
                I noise is ``x[5:0] - 32``, Q noise ``x[13:8] - 32``.
wavefront       ``A * cos(phase) >>> 7`` for I and ``A * cos(phase - 8)
                >>> 7`` for Q, negated when the chip is 1, with A = 48 and
                a 32-entry cosine table of ``round(127 cos(2 pi i / 32))``
frame           F = G + d_p, the reference frame that the top sums with G
chip            ``c[F mod 512]``, the reference pilot code, which is the chip
                that the top sends with input frame G of partition p
phase           ``(CAL[e] + (3 + p + D) * (e mod 4) + (5 - p + 2D) *
                floor(e / 4) + 8p) mod 32``, with D = ``F >>> 13`` (the
                steering moves every 16 blocks) and CAL = 0, 1, 3, 0, 2, 1,
                0, 3, 1, 0, 2, 1, 3, 0, 1, 2
sample          wavefront plus noise, I in ``fe_data[16l+7:16l]`` and Q in
                ``fe_data[16l+15:16l+8]``; it never exceeds 80 in magnitude
=============== =============================================================

The noise seeds, lane 0 and lane 1, are 6C078965 and 5851F42D for
partition 0, 2545F491 and 9E3779B9 for partition 1, 85EBCA6B and C2B2AE35
for partition 2, and 27D4EB2F and 165667B1 for partition 3.

The steering differs between partitions, each partition's phases sit a
quarter turn from the next one's, and the steering moves every 16 blocks.
The window therefore holds blocks of different content, and a block read
from a wrong row changes the weights.

Scenario
--------

================================ ============================================
item                             value
================================ ============================================
ALIGN, written before lock       0x4321 (a = 1, 2, 3, 4, so d = 0, 1, 2, 3)
CONTROL                          reset value, out_shift 6
length                           77 reference blocks, 39,424 dm samples
demodulator strobe               one per block k, at cycle 4096k + 1016
                                 (output phase 1000), with code phase
                                 1000 + (k mod 3) - 1, so the difference is
                                 -1, 0 or 1 cycle and never moves a block
register reads                   once per block, from block phase 2,400 on,
                                 finished before phase 4,000
================================ ============================================

Partition 0 starts at block 0 and writes its first history block at the
start of block 1. The other partitions start at block 1. Partition 0 writes
slot 0 again in block 65 and the others in block 66.

Checks and acceptance set
-------------------------

The testbench checks in every cycle that ``dm_valid`` is 1 exactly at the
expected cycles, that ``dm_data`` equals the model's sample there and that it
does not change between them. Once per block it reads, through the AHB-Lite
port, the partition words 0 to 12 of each partition (WEIGHT0 to WEIGHT7,
UPDATES, LAST_WRITE, STATUS, WRITTEN, DROPPED) and the top's ALIGN_ACTIVE,
STATUS, MOVES, LAST_DIFF and BLOCKS, and compares them with the model's values
for that block phase. Before lock it checks ID, CONTROL, ALIGN, and that
ALIGN_ACTIVE and STATUS are 0.

The acceptance set is blocks 64 to 75, the twelve blocks after the first
wrap of the window. Each of them writes all four banks of every partition and
updates the weights of every partition. The test passes only when every
block matches, the acceptance set included.

======================================= =======================================
fault                                   how the test sees it
======================================= =======================================
history row bit 7 (``slot[5]``) tied    slot 32 overwrites slot 0 in block 33,
to 0                                    so the weights read in block 34 and
                                        every dm sample from block 34 on differ
shadow writes one cycle late            LAST_WRITE reads 256 + 32W + 16 in
                                        every block with an update, from
                                        block 1 on
======================================= =======================================

Files
-----

Every file starts with a line saying that it is generated by
``model/make_cases.py`` and must not be edited. The hex files hold one 32-bit
word a line for ``$readmemh``. Their first word is the count of words that
follow, which the testbench checks against its own scenario.

======================= =====================================================
file                    contents
======================= =====================================================
trace_dm.hex            ``dm_data`` of reference frames 0 to 39,423
trace_registers.hex     57 words per block for blocks 0 to 76: partition 0
                        to 3, words 0 to 12 each, then the top's words at
                        0x00C to 0x01C
trace_updates.txt       every weight update of the model as text: partition,
                        block, window W, LAST_WRITE, UPDATES and the eight
                        WEIGHT words that the update writes
======================= =====================================================

Partition trace
---------------

The ``trace`` run of ``subarray_tb`` holds one partition to the model's
``PartitionModel`` at its own pins. It drives the pilot pins as the top
does (``pilot_beat``, ``pilot_chip`` and ``pilot_block_start`` in the cycle
of the beat, the chip register restarted at every block start), compares
``ps_data`` of every frame and reads words 0 to 12 (WEIGHT0 to WEIGHT7,
UPDATES, LAST_WRITE, STATUS, WRITTEN, DROPPED) once per block from block
phase 2,400 on, with the read data taken two cycles after ``cfg_sel``. Unlike
the top's trace it reaches the tracker's low-order arithmetic and the restarts
from the start vector, which each skipped update moves on by one element.

The run has three epochs, each started by a reset of the partition. Position 0
is the first cycle of the epoch's stream and the first block starts at
position 32. Beat b of frame G (G = floor(position / 8)) carries element
e = 2b + l on lane l with

=============== =============================================================
part            definition
=============== =============================================================
noise           two xorshift32 generators, seeds 3C6EF372 (lane 0) and
                A54FF53A (lane 1), restarted at each epoch and advanced once
                a cycle before the word is formed
phase           ``(CAL[e] + (3 + D) * (e mod 4) + (5 + 2D) * floor(e / 4))
                mod 32`` with D = ``G >>> 13``
chip            the pilot code from the block start, ``c[G - G_start]``,
                which is also driven on ``pilot_chip``; 0 before the first
                block start
strong sample   ``48 * cos(phase) >>> 7`` (Q from ``phase - 8``), negated for
                chip 1, plus ``x[5:0] - 32`` and ``x[13:8] - 32``
faint sample    ``cos(phase) >>> 6`` only in frames with G mod 32 = 0, else
                0, negated for chip 1, plus ``x[1:0] - 1`` and
                ``x[9:8] - 1``
dead element    in epoch 2, element 0 (lane 0 of beat 0) is 0 in every beat
faded block     block 7 of epoch 2, with every sample 0
fe_valid        1 before the first block start, 0 in block 0, then 0 in the
                cycles where ``x[28:24]`` of lane 0 is 0 (one in 32)
fe_first        1 in beat 0 of every frame
=============== =============================================================

The stimulus package holds epochs 0 and 1, and ``subarray_tb`` adds epoch 2
from its own tables.

============ ====== ============ ======================================================
epoch        blocks faint blocks content
============ ====== ============ ======================================================
0            4      none         zero history in block 0, so the pass at block 1 is
                                 skipped and the start vector moves to element 1; the
                                 pass at block 2 starts from that vector on a strong
                                 block
1            80     1 to 11      skipped pass at block 1, then history words of a few
                                 LSB in a window of up to 11 blocks, so errors in the
                                 lowest bits of the correlator, despreader, history
                                 and accumulators reach the weights; block 40 lasts
                                 4,160 cycles and is dropped; 77 updates wrap the
                                 64-slot window
2            12     none         element 0 dead, so the pass at block 1 is skipped;
                                 the pass at block 2 starts from element 1 and every
                                 pass to block 7 updates; block 7 fades, so the pass
                                 at block 8 finds a zero combined pilot on a
                                 converged vector and is skipped; the pass at block 9
                                 starts from element 2 and every pass to block 11
                                 updates
============ ====== ============ ======================================================

``make_cases.py`` stops with an error unless each epoch skips the pass at
block 1, and in epoch 2 the one at block 8 as well, drops block 40 of epoch 1
and no other, and updates in all remaining passes, or if a register changes
inside its read window.

======================== ======================================================
file                     contents
======================== ======================================================
partition_registers.hex  13 words per block, epochs 0 to 2 in order (96 blocks)
partition_sums.hex       ``ps_data`` ({Q21, I21}, 11 hex digits a line) of every
                         frame from the first block start to the end of each
                         epoch's stream, epochs 0 to 2 in order; the first line
                         after the header is the count
======================== ======================================================

Running
-------

``python3 model/make_cases.py`` regenerates the files. It stops with an
error if the scenario moves or drops a block, if a partition makes no update
in the acceptance set, or if a register changes inside the read window. The
testbench runs from the project root with the RTL file list of the design,
the two-port SRAM model, the clock gate cell and the two testbench files, and
takes ``+period_ns=<x>`` for ``clk_core``. ``clk_fabric`` stays at 10 ns. A
matching run ends with the line ``BENCH PASS``. Otherwise the testbench
prints the first ten differences, each with its cycle, block and partition,
then ``BENCH FAIL``, and raises an error.
