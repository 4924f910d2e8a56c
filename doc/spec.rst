Subarray-combining receiver core
================================

The core forms one receive beam from a 64-element phased array. Four copies
of one hardened partition, ``subarray``, each serve 16 elements. The top
level, ``rx_core``, keeps the common frame timeline, generates the pilot
code, aligns the four partial sums, adds them and sends the combined stream
to the demodulator. A 32-bit AHB-Lite slave on the fabric clock gives access
to the registers of the top and of the four partitions.

The process is IHP SG13G2. Each partition keeps its pilot history in four
256x32 two-port SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``), 16 in the core.
The withdrawn 512x32 two-port macro is not used and is removed from the
technology set-up, so any reference to it fails at link.

The RTL is frozen at commit 7e89ad9, the last change that the first full
pass called for. A later change to the RTL needs a reason from a report, a
review or a failing test.

Release 1.3 rounds the combined samples to nearest and gives the ID register
a revision field. It was made as a functional ECO on the routed top of
release 1.2 and is now part of the RTL. Where the two releases differ, this
document gives release 1.2's rule beside the new one.

Release 1.4 lowers the power of both levels. It changes when some registers
load and how the top keeps earlier partial sums (Alignment, Register
loading), and keeps release 1.3's function cycle for cycle. The rules below
hold for both releases at the ports and registers, and the ID stays
0x52580102.

Release 1.5 adds a second speed grade: clk_core at 160 MHz (6.25 ns, 20.0
Msps combined samples, eight cycles a sample) beside 136 MHz, on one layout
of each level with release 1.4's function cycle for cycle, in release 1.4's
dies. Two registers were added inside their cycle (Tracker, Combiner), and
no register that an output or a later register reads changes its cycle.

Release 1.7 takes the revision field of ID ([15:8]) from eight tie cells,
one a bit (``sg13g2_tiehi`` for a 1, ``sg13g2_tielo`` for a 0), in
``revision_cells`` inside the core register file. Each cell drives one input
of the register file's read mux on a net of its own, and synthesis keeps the
cells, so a later release can change any bit in metal alone. ID still reads
0x52580102.

Release 1.8 changes two rules, in the RTL of both levels and on a new layout
of each with release 1.7's spares, dies and grades: a strobe difference of
-6 to 6 cycles is ignored (Demodulator strobe), and each skipped update
moves the tracker's start vector to the next element (Eigen-beam tracker).
ID still reads 0x52580102.

This document is the specification. The ports and registers are listed in
the interface description, the floorplan and its sizes in the floorplan
description, and the verification plan in the verification description.

Terms and sizes
---------------

========== ============================ =======================================
name       value                        meaning
========== ============================ =======================================
LANES      2                            combiner lanes per partition
beat       1 cycle                      one cycle of a front-end stream
frame      16/LANES = 8 beats           one sample of each of the 16 elements
block      4,096 cycles (512 frames)    pilot, history and weight update period
window     64 blocks                    history read by the tracker
latency    8 cycles                     last beat of a frame at the fe port to
                                        its combined sample at the dm port
========== ============================ =======================================

Beat k of a frame carries element ``LANES*k + l`` on lane l. LANES must divide
16; an elaboration check in ``subarray`` stops any other value. LANES is a
package constant shared by the RTL and the reference model. The accepted value
4 would give 1,024 frames a block, with the block still 4,096 cycles long.

Clocks are ``clk_core`` for everything but the AHB side, and ``clk_fabric``
(10.0 ns) for the AHB slave and the fabric half of the bridge. The two are
asynchronous. In shift mode both run at 25 MHz. ``clk_core`` has two speed
grades, with the figures that the constraints take for each:

======================== ======================= =======================
figure                   136 MHz grade           160 MHz grade
======================== ======================= =======================
clk_core period          7.352 ns (136.02 MHz)   6.25 ns (160.0 MHz)
combined samples         17.0 Msps               20.0 Msps
setup uncertainty        0.221 ns                0.1875 ns (3%)
fe input delay           3.3 ns                  2.8125 ns (45%)
dm input and output      4.78 ns                 4.0625 ns (65%)
======================== ======================= =======================

Both grades have the same latency in cycles (8) and the same function; the
160 MHz grade is the same netlist and layout timed at the shorter period.
From release 1.6 every net of both levels is held to 0.8 ns of transition
at every corner in both modes, which the constraints of both grades set
(``set_max_transition``); the cells' delay tables are coarse above it.

Size
----

The plan estimated 18,000 cells a partition and 11,000 for the top's own
logic, about 83,000 placed in all. The first synthesis at LANES = 2 gave
19,550 cells a partition and 5,119 for the top, 83,319 in all, so LANES
stays at 2 and the planned size is corrected to these figures. The top needs
fewer cells than planned because its largest part, the alignment delay lines,
is registers alone. After scan, the clock trees and repair the routed
partition holds about 25,400 cells and the top about 8,700.

Numeric formats
---------------

All values are two's complement. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity. ``sat_n(x)`` clamps x to the n-bit signed range.

================================ ======== =====================================
quantity                         width    rule
================================ ======== =====================================
fe sample, I and Q               8        lane l: I in fe_data[16l+7:16l],
                                          Q in fe_data[16l+15:16l+8]
despread sample                  9        sample times chip (+1 or -1)
correlator sum, I and Q          20       sum of despread samples over a block
history word, I and Q            16       bits [17:2] of the correlator sum;
                                          I in [15:0], Q in [31:16]
tracker vector v, I and Q        16       magnitude below 2^14 after a pass
block projection s_b             38       sum over 16 elements
quantized projection q_b         16       sat_16(s_b >>> 18)
tracker accumulator y_e          38       sum over up to 64 blocks
weight w, I and Q                8        signed, 127 stands for 1
partial sum, I and Q             21       I in ps_data[20:0], Q in [41:21]
combined sum                     23       sum of four partial sums
dm sample, I and Q               16       sat_16((sum + r) >>> out_shift),
                                          rounded as below (release 1.2:
                                          sat_16(sum >>> out_shift));
                                          I in dm_data[15:0], Q in [31:16]
================================ ======== =====================================

Widths follow the usual rule for a multiply-accumulate: a sum of K products of
B1-bit and B2-bit operands needs B1 + B2 + ceil(log2 K) bits (Multiply-
Accumulate datapaths and accumulator sizing, in *NPU design technology: from
the MAC processing element to the ASIC*, section on accumulator bit width).

- Correlator. An 8-bit sample despread by a chip lies in [-128, 128]. A
  written block has 512 frames, so a sum is at most 2^16 in magnitude and
  needs 18 bits. The register is 20 bits because a lengthened block (up to
  6,544 cycles, below) is still accumulated before it is dropped. Only 512-frame
  blocks are written, so bits [17:2] hold the whole value and the history
  word needs no saturation.
- Projection. ``s_b = sum_e conj(h_b[e]) * v_e`` has products of at most
  2 * 2^14 * 2^14 = 2^29, and 16 of them need 34 bits. The tracker keeps it in
  the 38-bit accumulator that the second pass uses.
- Accumulator. ``y_e = sum_b h_b[e] * q_b`` has terms of at most
  2 * 2^14 * 2^15 = 2^30 and up to 64 of them, so 37 bits; 38 are kept.
- Partial sum. A complex product of two 8-bit values is at most 2^15 in each
  part, and 16 elements give 2^19, so 21 bits.

Data flow
---------

In a partition the input register feeds two paths. The combiner multiplies
each sample by its element's active weight (no conjugation), adds the lanes
and accumulates the frame into a partial sum. The despreader multiplies each
sample by the pilot chip, and the pilot correlators add it into a 20-bit
complex sum per element. At the end of a block the correlators write each sum
into the history memory. Once per block the eigen-beam tracker runs one power
iteration over the window and writes new weights, one element a cycle, into
shadow weight registers. The shadow weights are copied into the active ones at
the partition's next block start.

The top delays each partial sum by its partition's offset, adds the four,
scales, rounds, saturates and registers the result at the east edge.

Timeline
--------

All cycle numbers below count ``clk_core`` rising edges at the fe ports. The
top only buffers the fe streams, so a beat reaches the partition pins in the
cycle that it is at the fe port.

Lock. After a core reset the timebase waits for the first cycle L in which
``fe0_valid`` and ``fe0_first`` are both 1. That cycle is beat 0 of the lock
frame, and the beat of every later cycle t is ``(t - L) mod 8``. The lock frame
itself is not processed. Reference position ``R(t) = t - (L + 8)`` counts
cycles from the first processed frame, and reference frame F holds the
positions 8F to 8F + 7. The timebase keeps this phase until the next core
reset. fe0_first of later frames, and the other streams' fe_first, are only
checked (below).

Reference blocks. Reference block 0 starts at R = 0. Block k starts at S_k and
lasts len_k cycles, so S_(k+1) = S_k + len_k. len_k is 4,096 cycles except for
a moved block (below).

Offsets. Each partition p has an alignment setting a_p of 0 to 7 frames, and
an offset ``d_p = a_p - min(a_0, a_1, a_2, a_3)``. A partition with a larger
offset has a shorter front-end path: its samples of a frame reach the fe port
d_p frames before those of the least-delayed partition. Partition p's block k
starts at reference position ``S_k - 8*d_p``, where d_p is the offset in force
during reference block k-1. Its first block is the first whose start is at
R = 0 or later, so a partition with an offset above 0 starts at block 1.

Alignment settings are written into a shadow register. The active settings
take the shadow value at lock and at every reference block start, so that a
setting written before the cycle of S_k is in force during block k. A change
moves the next block start of each partition whose offset changed, so that
partition's current block is not 4,096 cycles long and is dropped.

Partition ports. In every cycle from L + 8 on, the top presents at the
partition pins, in the cycle of the beat that they describe:

- ``pilot_beat``, the beat index,
- ``pilot_block_start``, 1 in beat 0 of the first frame of the partition's
  block,
- ``pilot_chip``, the chip of the partition's current frame (1 means -1,
  0 means +1), the same for all 8 beats of the frame.

Before L + 8, pilot_beat, pilot_block_start and pilot_chip are 0.

Pilot code. Within each partition block, frame n carries chip c[n]. A 10-bit
register s is set to 0x3FF at the partition's block start. The chip of a frame
is s[0], and after each frame ``s = {s[8:0], s[9] ^ s[6]}``. A lengthened block
runs the same register on past frame 511.

Partition start. A partition processes nothing until its first
pilot_block_start: until then every beat enters as zero, no fe_first check is
made and nothing is written. A beat with fe_valid low enters as zero.

fe_first check. From its first block start on, a partition sets its sticky
status bit ``fe_first_error`` in every cycle with fe_valid = 1 and fe_first
different from (pilot_beat == 0). Nothing else changes.

Written and dropped blocks. A partition writes a block to history at its end
only if the block lasted exactly 4,096 cycles, measured between its two
pilot_block_start cycles. A block of any other length is dropped: it is not
written, neither the write slot nor the written count advances, and the
tracker makes no pass in the next block. The partition's first block start
ends no block.

Demodulator strobe
------------------

The demodulator returns ``dm_block_strobe`` for one cycle with
``dm_code_phase``, its view of the cycle within the block of the sample at the
dm port. The timebase compares it with its own output phase: in cycle t,
``out_phase(t)`` is the cycle within its reference block of position
R(t) - 8. A strobe is evaluated only when R(t) >= 8 and no earlier move is
still in its ignore window.

#. ``diff = out_phase(t) - dm_code_phase`` taken modulo 4,096 into
   [-2048, 2047].
#. A difference of -6 to 6 cycles is ignored. Otherwise
   ``m = round(diff / 8)``, rounding halves away from zero, and m is not 0.
   A move leaves a difference of -4 to 4 cycles, and -5 to 5 with one cycle
   of jitter, which is ignored, while an error of one frame read with one
   cycle of jitter (7 to 9 cycles) is always corrected.
#. A move is then scheduled on the first reference block k that starts
   at cycle t + 4 or later:

   - m > 0: len_k = 4,096 + 8m (lengthened);
   - m < 0 and 4,096 + 8m >= 2,400: len_k = 4,096 + 8m (shortened);
   - m < 0 and 4,096 + 8m < 2,400: len_k = 8,192 + 8m (lengthened instead,
     because a block shorter than 2,400 cycles cannot hold the tracker's slot).

#. From the strobe on, strobes are ignored until the output timeline starts
   reference block k+1, that is, in every cycle t with R(t) < S_(k+1) + 8.
   One move therefore ends one error, and the pilot timing never oscillates.

A moved block lasts 2,400 to 6,488 cycles, and 6,544 at most in a partition
whose offset changes at the same block start. It is not 4,096 cycles long, so
it is dropped everywhere, except in a partition whose offset change exactly
cancels the move: that partition's block is 4,096 cycles long and is written. The tracker's pass in block k itself runs normally over the
history written before it, and the block after it makes none. Each strobe that
is evaluated updates the LAST_DIFF register, and each move increments MOVES at
the start of the moved block.

Partition pipeline and latency
------------------------------

The latency of 8 cycles is a number of the specification. The combined
sample of reference frame F is valid at the dm port exactly 8 cycles after the
frame's last beat (R = 8F + 7) at the fe port. The least-delayed partition
sees this latency for any legal settings.

===== ======================================================= ==========
cycle register                                                 level
===== ======================================================= ==========
0     last beat at the fe port
1     input register, next to the fe pins                      subarray
2     products (four 8x8 per lane)                             subarray
3     complex sum and lane sum                                 subarray
4     frame accumulator                                        subarray
5     partial-sum output register, next to the ps pins         subarray
6     capture register in the top, east end of the strip       rx_core
7     alignment select and first adder level                   rx_core
8     second adder level with rounding, scale, saturate; dm    rx_core
      output register
===== ======================================================= ==========

In the top's beat count, the capture registers load at the end of beat 4, the
pair registers of the first adder level at the end of beat 5 and dm_data at
the end of beat 6, all in the frame after the summed one.

``ps_valid`` is 1 for one cycle in every frame after the partition has
started, in the cycle in which ``ps_data`` first holds the frame's sum. The
combined sample of reference frame F is
``sat_16((sum_p ps_p(F - d_p) + r) >>> out_shift)``, where ``ps_p(G)`` is
partition p's partial sum of input frame G (0 for frames before the
partition's start or before lock) and r is the rounding operand below. In
release 1.2 it is ``sat_16((sum_p ps_p(F - d_p)) >>> out_shift)``. The offsets
used for frame F are those in force during the reference block that holds F.
``dm_valid`` is 1 for one cycle for each reference frame F >= 0, and
``dm_data`` changes only in that cycle.

The combiner uses, for every frame of a partition block, the active weights
copied at that block's start.

Alignment
---------

The top keeps the partial sums of each partition's last eight frames, so
that any offset from 0 to 7 frames can be read. Each partition has a capture
register at the east end of the strip, which loads ps_data at the end of
beat 4 of every frame after lock, or 0 when ps_valid is low. Earlier
captures stand in a ring of seven entries. At each capture the previous
capture is written into the entry after the newest, counted modulo seven,
and that entry becomes the newest, so one entry loads a frame and the other
six hold. The four partitions share the newest-entry pointer.

Offset d reads the capture register when d is 0, and otherwise the entry
d - 1 places before the newest, modulo seven, which holds the capture of d
frames before. The choice is a 3-bit read code for each partition, 7 for the
capture register and 0 to 6 for an entry. The code is registered, computed
one cycle ahead from the next newest entry and the next offset, so the first
adder level takes register outputs through one multiplexer. Entries not
written since reset read 0.

The first adder level sees the same value in every cycle as with release
1.3's seven-deep shift line, which moved every stage once a frame and was
read by the offset.

Rounding of the combined sample
-------------------------------

Each part of the combined sum, I and Q, is rounded to nearest with ties upward
before it is saturated. With s = out_shift (CONTROL[2:0], reset value 6), each
part is ``dm = sat_16((sum + r) >>> s)``, where ``r = 2^(s-1)`` for s >= 1 and
r = 0 for s = 0. Release 1.2 truncates, with ``dm = sat_16(sum >>> s)``, which
rounds toward minus infinity.

A partial sum is at most 522,240 in magnitude, so a total plus r still fits
the 23-bit combined sum. Saturation follows the rounding, so a total that
rounds past the 16-bit range saturates (at s = 1 a total of 65,535 gives
32,767).

The table gives the mean error of a dm sample, in LSB of the sample, for
totals whose low s bits are evenly spread. Truncation gives
``-(1 - 2^-s)/2`` and rounding ``+2^-(s+1)``, both 0 at s = 0.

=== =========== ===========
s   release 1.2 release 1.3
=== =========== ===========
0   0           0
1   -0.2500     +0.2500
2   -0.3750     +0.1250
3   -0.4375     +0.0625
4   -0.4688     +0.0313
5   -0.4844     +0.0156
6   -0.4922     +0.0078
7   -0.4961     +0.0039
=== =========== ===========

Rounding reduces the error from s = 2 on. At s = 1 it only changes the sign.
Ties are rounded upward because that costs one operand that is known early in
the cycle, whereas convergent rounding would need the total's low bits on the
long path. The benches measure the mean error at s = 1 and s = 6 in both
releases (verification description).

Where r enters. The operand is added in the second adder level, in the cycle
in which dm_data loads. The low 12 bits of the carry-select sum take r as a
third operand (r is at most 64), so the low part carries 0, 1 or 2 into the
upper bits and the carry select holds three candidates for them. A third
operand costs about one XOR level, so it is kept off the first adder level,
which holds the top's worst path in release 1.2's sign-off (``select[10]`` to
``pair_q[1][20]``, +0.199 ns). The cone into dm_data had +0.486 ns. No
register is added, so the latency stays 8 cycles and the throughput one sample
a frame.

CONTROL writes. The core half of the bridge registers a CONTROL write at the
core edge after the one at which its request synchronizer's output rises, and
out_shift loads the new value at the next edge. The final sum takes out_shift,
and r derived from it, in the cycle in which dm_data loads, so every sample is
scaled and rounded with one setting. The request crosses from the fabric
clock, so the beat in which a write from the AHB port lands is not fixed. The
sample of reference frame F loads at the end of cycle R = 8F + 14 (beat 6). It
holds the new setting if out_shift changed at the end of cycle 8F + 13 or
earlier, and the old setting otherwise. If out_shift changes at the end of
beat b of reference frame G:

======= ================================ ================================
b       last sample with the old setting first sample with the new setting
======= ================================ ================================
0 to 5  frame G - 2                      frame G - 1
6       frame G - 1                      frame G
7       frame G - 1                      frame G
======= ================================ ================================

The same rule holds in release 1.2, where only the shift depends on the
setting.

Eigen-beam tracker
------------------

Block phase. Phase 0 of a partition block is its pilot_block_start cycle.

History. Each partition keeps 64 slots of 16 elements. The block that ends at
a block start is written during the first frame of the new block into slot
``written_count mod 64``. written_count increments two cycles after that
block start, before the write has finished. The write
registers (data, element and slot) load only in the first frame of a block
whose start wrote history, and hold between writes. The window holds
``W = min(written_count, 64)`` slots. Element e of a slot lies in
bank ``e[1:0]`` at row ``{slot[5:0], e[3:2]}``. The two elements that finish
in one beat lie in banks of different pin channels, so each beat of the first
frame writes one word in each channel.

Pass. In every block whose start wrote a history block, the tracker starts a
pass at phase 64. The tracker holds a vector v of 16 complex 16-bit values.
At reset v is the start vector 4096 on element 0 and 0 on every other
element. Each skipped update moves the start vector's 4096 to the next
element: after the n-th skipped update since reset, v is 4096 on element
n mod 16 and 0 on every other element. A start vector of equal components
would be orthogonal to every wavefront whose element responses add to zero
(element phases 0, 90, 180 and 270 degrees, for one), and the iteration would
then never leave it. A start vector on one element is orthogonal only to a
wavefront that this element does not receive, and the next pass starts on
another element, so a silent element cannot hold the weights at reset.

#. For each slot b of the window, in any order:
   ``s_b = sum_e conj(h_b[e]) * v_e`` and ``q_b = sat_16(s_b >>> 18)``, then
   ``y_e += h_b[e] * q_b`` for every element. The accumulators y start at 0.
#. ``p = msb(OR_e (abs1(Re y_e) | abs1(Im y_e)))``, where ``abs1(x)`` is x for
   x >= 0 and ``~x`` otherwise, and msb is the position of the highest 1. If
   the OR is 0 the result is zero and the update is skipped.
   ``v'_e = y_e >>> (p - 13)``, or ``y_e << (13 - p)`` when p < 13.
#. Combined pilot of the newest block n (the one written at this block's
   start): ``z = sum_e conj(v'_e) * h_n[e]``. With ``pz`` found from z as p
   from y, ``zq = z >>> (pz - 13)`` (or ``<<`` as above). If the OR is 0 the
   update is skipped.
#. Rotation: ``u_e = v'_e * zq``. This turns the vector so that the combined
   pilot of the newest block is real and positive in every partition. With
   the same pilot in all four partitions, their partial sums then add with one
   phase.
#. With ``pu`` found from u: the new vector is ``u_e >>> (pu - 13)`` and the
   new weight is ``w_e = conj(u_e >>> (pu - 6))``, where the negated
   imaginary part is saturated to 8 bits (128 becomes 127). Shifts by a
   negative amount are left shifts.
#. Write-back: element e's weight is written into the shadow register at
   phase ``256 + 32*W + e``, for e = 0 to 15. The update count increments and
   LAST_WRITE takes the phase of the last write, ``256 + 32*W + 15``.

The combiner multiplies samples by the weights as they are, so the weights
are the conjugate of the tracker's vector. A wavefront with element phases
0, 90, 180 and 270 degrees then adds to 16 times one element's sample, not 0.

When an update is skipped no shadow register is written, the update count
does not change, the active weights stay, and v takes the next start vector.

At reset the active and shadow weights are ``w_0 = 127`` and 0 for every
other element. At a partition block start the shadow weights are copied into
the active ones if and only if a complete write-back took place in the block
that ends there.

The window pass reads history only from phase 64 to phase 256 + 32*W, and
history is written only in the first frame of a block. A shortened block is at
least 2,344 cycles long (2,400 less an offset change of 7 frames), and the pass
reads nothing after phase 2,304, so no row is ever read and written in one
cycle.
After reset only written slots are read, so the SRAMs' power-up contents never
reach an output.

History memory
--------------

Port A of each macro writes and port B reads. A_DLY and B_DLY are tied to 1,
the BIST inputs are inactive and the bit masks enable all bits. A read takes
two cycles from the registered address to the capture register at the bank's
pins. In the next cycle a select inside each pin channel picks one of its two
banks, and a select at the channel mouths feeds the tracker's operand
register. The SRAM's slow-corner clock-to-output is 5.25 to 5.5 ns, which
leaves about 1.3 ns of the 7.352 ns period for the wire to the capture
register, so the capture registers stand at the pins. At 6.25 ns the read
leaves no time for wire at all (6.0625 ns after uncertainty against 5.5 to
5.8 ns with the late derate and about 0.32 ns of the capture flop's setup):
each capture register is fixed at its B_DOUT pin, and from release 1.5 each
bank's clock is taken off the tree 0.30 to 0.40 ns ahead of its capture
registers (floorplan description, Clock tree).

The reference model keeps the original plan of two 512x32 macros (bank e[0],
row ``{slot, e[3:1]}``) with the same read latency. The bank map is invisible
at the ports, so the rebanked design must match the model sample for sample
and cycle for cycle.

Register access
---------------

The AHB-Lite slave accepts 32-bit transfers (HSIZE = 2) to word addresses.
Another HSIZE gets an ERROR response. An accepted transfer crosses to the core
domain through the bridge, so the slave inserts wait states until the core
half has finished it. Reads and writes of addresses that no register uses
complete with OKAY, read 0 and change nothing. The register map is in the
interface description.

Bridge. The fabric half loads the address, write data and direction into
holding registers when a transfer starts, raises its request and holds the
holding registers stable until the transfer ends. The holding registers have
no reset, so a fabric reset can never present a half-cleared address or data
to the core half. The core half synchronizes the request, performs the access
on its rising edge, holds the read data in a register and raises the
acknowledge. The fabric half synchronizes the acknowledge, completes the
transfer with the held read data and drops the request. The core half drops
the acknowledge when it sees the request low, and the fabric half starts no
new request until it sees the acknowledge low.

cfg bus. The top's core half drives ``cfg_sel`` for one cycle with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. A partition registers them at
its pins; a write takes effect one cycle after cfg_sel, and ``cfg_rdata`` shows
the addressed word from the second cycle after cfg_sel until the next read.

Resets
------

Each reset input is asserted asynchronously and released through its own
synchronizer in the top. The partitions receive the released core reset as
``rst_n``. In scan mode (``scan_mode`` = 1) the synchronizers are bypassed and
the reset ports drive the resets directly.

End of a reset. A reset ends on the second rising edge of its clock after the
reset port rises, when its synchronizer releases. Until then the logic behind
it is still in reset. The AHB slave in reset drives HREADYOUT = 1 and OKAY, as
AHB-Lite requires of a slave in reset, and ignores the bus, so the master,
which shares the fabric reset, must start its first transfer no earlier than
the cycle after the release. The fe and dm inputs are read from the first core
cycle after the core reset ends. The AHB slave answers ERROR until its copy
of the core reset clears, at the fabric edges given under Both resets.

Minimum length. Each reset must be held low for at least 40 ns. The core
reset is then seen by the fabric half's two-stage synchronizer in every phase
(the released core reset stays asserted for at least 40 ns plus two core
cycles, more than two fabric cycles). The fabric reset clears the AHB slave
and the fabric half in one cycle. All pipelines clear on assertion.

Core reset alone. Every core register returns to its reset value, including
the timebase, which unlocks, the alignment and control registers, and all four
partitions. The fe and dm inputs are ignored while the core is in reset. The
fabric half sees its synchronized copy of the core reset: a pending transfer
ends with ERROR and its request is dropped, and every transfer gets ERROR
until the copy clears. A transfer whose acknowledge was raised before the core
reset may still complete with OKAY, because the acknowledge and the copy pass
through synchronizers of equal depth; its read data is its own, since the
core half's read data register has no reset. After release the core half ignores the request until
it has seen it low, so no write is replayed. After release the timebase locks
on the next fe0_first.

Fabric reset alone. The AHB slave and the fabric half return to idle and
drive HREADYOUT = 1. The core domain streams on. A transfer cut by the fabric
reset either takes effect with its own address and data or not at all. The
core half, if it was mid-transfer, drops its acknowledge once it sees the
request low.

Both resets. The core comes up unlocked with reset registers. The AHB
slave's answers follow its copy of the core reset:

- A core release alone: a transfer whose address phase is on or before the
  second fabric edge after the core release gets ERROR, and one on the
  fourth edge or later completes normally. One on the third edge may get
  either, because the release crosses clock domains and can meet the first
  edge's setup window.
- A fabric reset sets the slave's copy of the core reset to released, and
  the copy follows the core reset again from the fabric release. If the core
  is still in reset at the first fabric edge after the fabric release,
  transfers get ERROR until two fabric edges after the core release, as
  above. Otherwise the first transfer after the fabric release completes
  normally. This also covers a core reset asserted during a fabric reset,
  and a fabric reset asserted before the copy has cleared.

Outcomes where requests meet
----------------------------

======================================== ======================================
case                                     outcome
======================================== ======================================
SRAM port A and B on one row             cannot occur: reads and writes use
                                         disjoint phases of every block
AHB write to a register that hardware    for STATUS, the hardware set wins over
updates in the same cycle                the write-1-to-clear; no other register
                                         is written by both
ALIGN written in the cycle of a          the active settings take the old
reference block start                    value; the new one applies at the next
                                         block start
weight readback during an update         active weights change only at block
                                         starts; each word read is the active
                                         value at its read cycle. A readback
                                         that spans the block start after a
                                         write-back can mix two updates, and
                                         UPDATES does not show it, because it
                                         counts write-backs into the shadow
                                         registers
strobe during a block                    evaluated in its cycle as above; the
                                         move applies to the first block that
                                         starts 4 or more cycles later
alignment change in traffic              handled as a move of that partition's
                                         block start, whose current block is
                                         dropped
fe_first that disagrees with the         sets that partition's sticky
timebase                                 fe_first_error bit only
two strobes before one move              the second is ignored
CONTROL written while a frame is summed  the sample holds the old or the new
                                         setting whole, shift and rounding
                                         together, as given under CONTROL
                                         writes
======================================== ======================================

Register loading
----------------

A register whose value changes only on a rare event loads behind a clock
gate on that event and holds otherwise. Release 1.4 puts the registers below
behind gates, or holds their inputs still, and each keeps its value in every
cycle in which an output or a later register reads it. Every gate takes
``scan_en`` as its test enable, so scan shift clocks the registers behind
it.

========================================= ======== =====================================
registers                                 level    load or input
========================================= ======== =====================================
history write data, element and slot      subarray each beat of the first frame of a
                                                   block whose start wrote history; the
                                                   sum select rests at beat 0 outside
                                                   that frame
written count, window length, newest slot subarray when a block is written
dropped count                             subarray when a block is dropped
correlator element sums of beat k         subarray in beat k as before; the adders of
                                                   the other beats see 0
tracker accumulators                      subarray as before; a result that no
                                                   accumulator takes reaches their
                                                   inputs as 0
accumulator read choice                   subarray registered with the tracker's state
shadow weight and its element             subarray at each write-back step
``ps_data``                               subarray once a frame, at the frame's last
                                                   beat
capture register and each ring entry      rx_core  once a frame, one entry a frame; each
                                                   partition's capture and entries have
                                                   gates of their own
pilot code of each partition              rx_core  at the partition's block start and at
                                                   beat 0 of every frame
BLOCKS                                    rx_core  at each reference block start
MOVES                                     rx_core  at the start of each moved block
========================================= ======== =====================================

Registers of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 shortens two paths inside their cycle for the 160 MHz grade.
Each new register holds in every cycle a value that release 1.4 computed
from other registers in the same cycle, so every output and every other
register keeps its cycle.

=========================== ======== =========================================
register                    level    value
=========================== ======== =========================================
tracker ``read_index`` (one subarray the accumulator index that release 1.4
copy for the real and one            selected after ``index_from_product``:
for the imaginary read)              the operand stage's element or the
                                     element counter's next value, registered
                                     a cycle early; ``index_from_product`` is
                                     gone
combiner ``lane_sum_first`` subarray ``lane_sum_beat == 0``, decoded from the
                                     product stage's beat a cycle early; reset
                                     to 1 as ``lane_sum_beat`` resets to 0
=========================== ======== =========================================

Modes and scan
--------------

The modes are ``func`` and ``shift``. In shift mode ``scan_en`` and
``scan_mode`` are 1 and both clock ports run at 25 MHz. Flops are mux-D scan
flops with asynchronous reset. Every chain holds at most 500 flops of one
clock domain within one level, so no chain needs a lockup latch. A partition
has 10 chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, because its 4,273
flops need more than the 8 of 500 that the plan first allowed. The top has 46:
chains 0 to 39 pass through the partitions (partition p uses chains 10p to
10p + 9), chains 40 to 44 hold the top's core flops and chain 45 its fabric
flops. In the RTL the scan outputs of the top's own chains are tied to 0;
scan insertion stitches them.

Clock gates (``clock_gate``, on ``sg13g2_slgcp_1`` with the test enable on
scan_en), synchronizers (``sync_2ff``), the SRAM (``history_bank``) and the
revision field's tie cells (``revision_cells``) sit behind wrappers.
