First synthesis
===============

Both levels were synthesized at LANES = 2 with ``make synth``, against the
slow-corner lists of ``build/tech/`` and the functional constraints of each
level (``constraints/*_func.sdc`` with the level's driver file). Registers keep
their RTL names and polarity, instantiated clock gates and memories are kept,
and the partition is a black box in the top's run. The netlists are
``build/subarray/synth.v`` and ``build/rx_core/synth.v``. The tool's own lines
are kept in ``tools/logs/first_synthesis.txt``.

Cell counts
-----------

Counts are instances in the netlist, memories and tie cells included, before
scan, the clock tree and repair buffers.

=========================== ========== ========== ========= ==================
level                       estimate   cells      registers area (um2)
=========================== ========== ========== ========= ==================
subarray, one copy          18,000     19,550     4,272     744,601
subarray, four copies       72,000     78,200     17,088
rx_core, own logic          11,000     5,119      1,956     126,387
whole core                  83,000     83,319     19,044
=========================== ========== ========== ========= ==================

The partition's area contains its four 256x32 memories (385,067 um2), which
leaves 359,534 um2 of standard cells. It is 9% over its estimate, and the top's
own logic is less than half of its estimate. Most of the top's registers
(1,356) are the alignment delay lines. The whole core lands within 0.4% of the
planned 83,000 cells before layout, so LANES stays at 2. The tree, repair and
scan will add to every count.

The partition holds 4,272 flip-flops, which 8 chains of at most 500 cannot
carry. At least 9 chains are needed, and 10 keep each under 450 (427). The top
holds 1,858 core flip-flops (372 a chain over 5 chains) and 98 fabric
flip-flops (one chain), which fit.

Slack before layout
-------------------

Two figures are given. The layout estimate counts wires, buffering of wide
nets and the depth of a clock tree. The ideal-clock timing counts wires by
fan-out, with no repair, and is the pessimistic one.

========== ===================== ============== ============================
level      figure                worst slack    path
========== ===================== ============== ============================
subarray   layout estimate       -0.086 ns      ``u_combiner.ps_data[28]``
                                                to port ``ps_data[28]``
subarray   estimate, internal    -0.009 ns      ``u_eigen_tracker.u_mac.``
                                                ``product_conjugate`` to
                                                ``result_real[37]``
subarray   ideal clocks          -0.749 ns      ``u_lane_input.sample_data[9]``
           (TNS -30.25 ns)                      to ``u_combiner.product_qi[14]``
rx_core    layout estimate       +0.047 ns      ``u_subarray_align.select[2]``
                                                to ``u_final_sum.pair_q[0][20]``
rx_core    ideal clocks          -0.422 ns      ``u_cdc_bridge.core_address[3]``
           (TNS -13.67 ns)                      to ``u_timebase.offset[8]``
========== ===================== ============== ============================

The partition's worst estimate is an artefact of synthesis. Before the tree is
built the output delay counts from the clock source, so the estimate charges
the tree's depth (0.59 ns) to the 1.0 ns that the partial-sum register has at
the pin. Sign-off counts the same delay from the mean clock arrival at the
registers, where the path has about 0.6 ns to spare. A run at a higher effort
gave the same netlist.

The internal paths that bind are:

- the combiner's weight select by beat and the 8x8 products in one stage
  (``u_lane_input.sample_data`` and ``u_lane_input.beat`` to
  ``u_combiner.product_*``), +0.024 ns by the estimate and -0.75 ns with ideal
  clocks,
- the tracker's multiply-accumulate, operands to products
  (``u_eigen_tracker.u_mac.operand_*`` to ``product_*``, -0.58 ns with ideal
  clocks) and the conjugate select into the 38-bit accumulate (-0.009 ns by
  the estimate),
- in the top, the final sum's second adder level with scaling and saturation
  (``u_final_sum.pair_*`` to ``u_final_sum.dm_data``, -0.42 ns with ideal
  clocks) and the alignment select into the first adder level (+0.047 ns by the
  estimate),
- the register write into the timebase's offsets
  (``u_cdc_bridge.core_address`` to ``u_timebase.offset``, -0.42 ns with ideal
  clocks).

Constraints on the netlists
---------------------------

``make early`` ran the sign-off command's early checks on both netlists, in
both modes and at every corner. Both levels end SIGNOFF PARTIAL, the best that
an early run gives, with lock, sdc, constrained and exceptions passing. The top
was also checked against timing views written from the partition's netlist
(``-D subarray_views=FOLDER``), so that paths into and out of the partitions
were judged too, with the same result.

With those views, and ideal clocks, the top's boundary paths meet their
budgets:

================================= =========== ==========================
path                              slack       budget
================================= =========== ==========================
fe ports to partition pins        +3.04 ns    3.3 ns outside
dm output registers to ports      +1.88 ns    4.78 ns outside
ahb-lite outputs                  +4.30 ns    5.0 ns outside
================================= =========== ==========================

The released core reset (``u_core_reset.u_release.q``) drives 1,858
flip-flops of the top and the four partitions' ``rst_n`` without buffers in the
netlist, so its paths are hundreds of nanoseconds long until the layout builds
its tree. Its bounds (one core cycle to the fabric half's synchronizer, and
4.6 ns to the partition pins) are for the layout to meet.

A netlist of the whole core, flattened from both synthesis results, passed the
crossings check with the listed entries: both resets, the three synchronized
handshake signals and the held bridge words. The structure check on it found
only the unstitched scan pins (constant scan outputs, unread scan inputs) and
the inputs listed under ``[[allow]]``.

Not checked
-----------

Shift mode was not synthesized for; its constraints were only read by the
early sign-off run. The top was timed without the partition's paths, which
wait for its timing views. Synthesis reported that the reset bypass in
``reset_sync`` is built of gates rather than one multiplexer cell, which can
glitch when ``scan_mode`` and the reset pin change together. Equivalence was
not run.
