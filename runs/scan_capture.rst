Scan description and capture on the routed netlists
===================================================

Until this run no scan description was written and capture had never been
simulated, so a chain could shift cleanly while a scan flop captured the
wrong functional value. Both levels now get a STIL description traced from
the netlist, and a capture run that loads every chain, pulses the clock once
with ``scan_en`` low and ``scan_mode`` high, unloads, and compares every bit
with the next state of the RTL.

Scan description
----------------

``tests/scan/scan_description.py`` traces each chain of a level from
``scan_in[i]`` through the scan data pins, the buffers and inverters of
repair and, at the top, the partition instances, to ``scan_out[i]``. It
fails where a chain forks, stops, reaches another output, mixes clocks, or
passes a flop whose name carries no register. Each flop's clock is traced
back through the tree buffers and clock gates to a port. The shift period is
read from the shift constraints. It writes ``build/scan/STAGE/LEVEL.stil``
and ``LEVEL_cells.csv``, which lists the cells in shift order with their RTL
register, polarity, clock and the inversion on each side.

======== ====== ====== ===================================== ======== ==========
level    chains flops  flops per chain                       lockup   inverted
                                                             latches  polarity
======== ====== ====== ===================================== ======== ==========
subarray 10     4,340  434 each, ``clk_core``                0        16
rx_core  46     19,316 40 x 434 through the partitions,      0        4 x 16 + 10
                       371 to 372 (5 chains, ``clk_core``),
                       97 (``clk_fabric``)
======== ====== ====== ===================================== ======== ==========

No chain inverts between its ports. The traced lengths agree with those of
the shift run.

Capture run
-----------

Each level's bench (``tests/scan/LEVEL_capture_tb.sv``) runs twice. On the
RTL, every register named by a scan cell is written from the bench, the
inputs are set and the memories' contents and read data are filled, all
from a hash of the pattern number, and the bench records the registers after
one rising edge. On the netlist, the same bits are shifted in through
``scan_in``, the same inputs and memory contents are applied, the clocks
pulse once with ``scan_en`` low, and the chains are unloaded while the next
pattern loads. Every unloaded bit is compared with the RTL's next state.
Both clocks of the top pulse together, as in shift, with the resets held
high. Bits of a register that synthesis removed are written with random
values too, so that a dependence on them would show as a mismatch.

======== ========= =========== ========== ============= ============ ==============
level    patterns  bits        mismatches bits changed  RTL run      netlist run
                   compared               by capture
======== ========= =========== ========== ============= ============ ==============
subarray 32        138,880     0          17,080        0.2 s        0.7 s
rx_core  32        618,112     0          70,002        0.8 s        2.0 s
======== ========= =========== ========== ============= ============ ==============

The figures are the same on the routed netlists of the release build, on
those of a rebuild on this branch (whose top layout differs slightly from the
release), and on the placed netlists (``make scan-capture``)::

    CAPTURE reference: 32 patterns of 19316 registers, 70002 bits changed by capture, 0 unknown
    CAPTURE 46 chains, 19316 flops, 16 memories, 32 patterns: 618112 bits compared, 0 mismatches
    CAPTURE PASS

Findings on the way
-------------------

The first run of the partition failed on 43 of 34,720 bits (8 patterns)::

    CAPTURE pattern 0 chain 5 position 381 u_combiner.digit_negative[1]: expected 1, unloaded 0
    CAPTURE pattern 4 chain 5 position 427 u_combiner.g_shadow[0].weight[2]: expected 0, unloaded 1

The scan flop resets to 0, so synthesis keeps every register that resets to
1 as its complement: 16 flops in a partition (element 0's active and shadow
weights, which reset to the unit weight, one bit of the start vector and
``project_turn``) and 10 at the top (synchronizer stages that reset to 1,
``hreadyout``, ``out_shift`` and ``ignore``). The failing bits were those
flops and the registers that read them. The description now marks such a flop as
inverted, from the reset value in its name, and both runs pass. The count
agrees with the synthesis register record (26 inverted).

The first RTL run left 360 next-state bits unknown: the accumulators of the
pilot correlator add their removed bits 18 and 19, and one unknown operand
makes the whole sum unknown in simulation. The RTL run now fills every bit of
each register before it writes the scanned ones, and reports any unknown
next-state bit, or a capture that changes no bit, as a failure.

Check of the check
------------------

In a copy of the routed partition netlist the D pins of
``u_eigen_tracker.u_mac.result_real[5]`` and ``[6]`` were exchanged. The
capture run failed on those two flops in the 10 of 32 patterns where their
next states differ, and nowhere else::

    CAPTURE pattern 1 chain 1 position 241 u_eigen_tracker.u_mac.result_real[5]: expected 1, unloaded 0
    CAPTURE pattern 1 chain 1 position 235 u_eigen_tracker.u_mac.result_real[6]: expected 0, unloaded 1
    CAPTURE 10 chains, 4340 flops, 4 memories, 32 patterns: 138880 bits compared, 20 mismatches

One bit flipped in the expected file (pattern 5,
``u_eigen_tracker.accumulators[10].stored_imag[18]``) gave exactly one
mismatch. A flop renamed to ``u_combiner.frame_begun``, which the RTL does not
have, stopped the RTL run at compile (``frame_begun is not declared``), and a
flop named ``spare_flop`` stopped the description (``flop spare_flop carries
no register name``). An expected file cut short stopped the netlist run
before the first shift.

No chain of the design inverts, so an inverter was added in a copy of the
partition netlist between two flops of chain 6. The description marked the
cell after it (``! "u_combiner.active_weights[101]$_DFF_PN0_"``) and gave
the chain ``ScanInversion 1``, and the capture run, which loads and reads
each cell through its own inversions, still passed on all 138,880 bits.

Not covered
-----------

The runs use the functional cell models without delays, so they check the
logic of capture, not its timing, which is left to the shift-mode timing
checks. Capture runs at the shift period only, with both clocks pulsed
together, so at-speed capture and capture of one clock domain at a time are
not simulated. In the zero-delay top the clock reaches the top's registers
through 10 to 12 cells and the partitions' through 11, so a race would show
as a mismatch, never as a pass. The STIL file has not been read by an ATPG
tool and holds no patterns. The resets were held inactive, so capture of a
reset through the ``scan_mode`` bypass is not simulated.
